Bench, coverage and mutants on the RTL
======================================

``signoff run signoff/spicebush_src.toml --only lock,design,bench,coverage,mutants`` on the RTL at
GATHER_DEPTH 5. All twelve bench runs pass, in about 2.2 s of simulation, and coverage passes the
90% line and branch bars.

The first mutant run (commit ``85aa423``) caught the bars' share but left three survivors::

    survivor 3: rtl/sr_gather.sv:122: bit 5 of 'from_odd_bank ? bank_read_data[column + 4] :
      bank_read_data[column]' inverted, in the logic of u_gather.gen_slot[1].gen_row[1].gen_column[3].quad
    survivor 7: rtl/sr_fill_in.sv:62: bit 3 of the value after 'waited <= {waited[2:0], 1'b1};'
      inverted in 'waited <= '0;'
    survivor 30: rtl/sr_footprint.sv:64: bit 4 of a constant inverted in 'if (rst_core) begin',
      in the logic of u_footprint.window_y

Survivor 3 flips one depth bit of one stored quad. The bench's texel depths were seldom within 32 of
the biased reference, so a flipped low bit rarely changed a compare. The ``random`` and
``adjacent_factors`` runs now have phases in which the filled texels lie within a few LSBs of each
pixel's biased reference, some exactly equal, and each run fails unless all 32 footprint placements
(qx0 mod 4, qy0 parity and both texel offsets) saw at least four such pixels. ``adjacent_factors``
now catches it. After the change 28 of 30 mutants and 20 of 20 control mutants are caught.

Two survivors stay, and no test written from the specification can catch them:

.. list-table::
   :header-rows: 1

   * - survivor
     - why no port can show it
   * - 7, fill urgency set at once
     - A fill beat then always goes ahead of the oldest slot. The order of a fill against reads of
       pixels in flight is free within 16 cycles by the interface's ordering rules, each bank still
       gives one cycle to each write, and only the cycle in which a pixel's read is served moves.
       Pixel latency is not specified.
   * - 30, active window_y reset to 16
     - After a core reset the active set is all zero until a TUSER pixel takes an APPLY. Then z and
       BIAS are 0, every texel compares lit whatever the window, and that pixel reloads the window.
