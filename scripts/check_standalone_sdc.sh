#!/bin/sh
# Standalone SDC check: it reads no file, names no path, and times the block as the committed SDC does
# usage: scripts/check_standalone_sdc.sh SDC [COMMITTED_FIGURES STANDALONE_FIGURES]
set -u

sdc=$1
failed=0
fail() {
  echo "standalone_sdc: FAIL $sdc: $*"
  failed=1
}

if [ ! -s "$sdc" ]; then
  echo "standalone_sdc: FAIL $sdc: no such file, or empty"
  exit 1
fi

# Commands only, without comments
body=$(sed -e 's/^[[:space:]]*#.*$//' -e 's/;[[:space:]]*#.*$//' "$sdc")

if echo "$body" | grep -En '(^|[[:space:];[{])(source|read_sdc|include|load|open|exec|read_[a-z_]+)([[:space:]]|$)' > /dev/null; then
  fail "reads another file: $(echo "$body" | grep -Enm1 '(^|[[:space:];[{])(source|read_sdc|include|load|open|exec|read_[a-z_]+)([[:space:]]|$)')"
fi

# A path is a word that starts at the root, the home or a relative folder, or
# a word with a file name's extension. Pin names such as u_x/CLK are no paths.
path='(^|[[:space:]{"])(/|~|\./|\.\./)[^[:space:]}]*|[A-Za-z0-9_./-]+\.(sdc|tcl|lib|v|sv|spef|odb|def|lef|gds|txt|csv|gz)([[:space:]}"]|$)|::env|\$env\('
if echo "$body" | grep -En "$path" > /dev/null; then
  fail "names a path: $(echo "$body" | grep -Enm1 "$path")"
fi

if echo "$body" | grep -En 'at_mean_arrival|mean_clock_arrival|clock_arrival' > /dev/null; then
  fail "leaves a clock arrival to the session: $(echo "$body" | grep -Enm1 'clock_arrival')"
fi

# Every port delay counts from its reference pin.
unresolved=$(echo "$body" | grep -E '^[[:space:]]*set_(input|output)_delay' | grep -cv -- '-reference_pin')
if [ "$unresolved" -ne 0 ]; then
  fail "port delays have no reference pin ($unresolved): $(echo "$body" | grep -E '^[[:space:]]*set_(input|output)_delay' | grep -vm1 -- '-reference_pin')"
fi
if ! echo "$body" | grep -Eq '^[[:space:]]*set_(input|output)_delay'; then
  fail "sets no port delay"
fi

# Timing figures of the committed and the standalone SDC
if [ $# -ge 3 ]; then
  for figures in "$2" "$3"; do
    if [ ! -s "$figures" ] || ! grep -q '^# ports' "$figures"; then
      fail "no complete figures in $figures"
    fi
  done
  if [ "$failed" -eq 0 ] && ! cmp -s "$2" "$3"; then
    fail "times the block differently from the committed SDC, $(diff "$2" "$3" | grep -c '^[<>]') lines differ:"
    diff "$2" "$3" | head -n 8
  fi
fi

if [ "$failed" -ne 0 ]; then
  exit 1
fi
echo "standalone_sdc: PASS $sdc"
