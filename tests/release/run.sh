#!/usr/bin/env bash
# Release record on small views and on copies with faults

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/release_test}
digest="python3 $root/scripts/release_digest.py"
passed=0
failed=0

rm -rf "$work"
mkdir -p "$work"

# Write a GDS with one structure, ncm, dated by the arguments
write_gds() {
  python3 - "$@" <<'EOF'
import struct
import sys

path, year = sys.argv[1], int(sys.argv[2])


def record(kind, data_type, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, data_type) + payload


dates = struct.pack(">12h", year, 1, 2, 3, 4, 5, year, 1, 2, 3, 4, 5)
stream = b"".join([
    record(0x00, 0x02, struct.pack(">h", 600)),
    record(0x01, 0x02, dates),
    record(0x02, 0x06, b"ncm\0"),
    record(0x03, 0x05, bytes.fromhex("3e4189374bc6a7ef3944b82fa09b5a51")),
    record(0x05, 0x02, dates),
    record(0x06, 0x06, b"ncm\0"),
    record(0x07, 0x00),
    record(0x04, 0x00),
])
open(path, "wb").write(stream)
EOF
}

# Write one revision's views into a folder of its own and list them
write_views() {
  local name=$1 folder=$work/$1
  mkdir -p "$folder"
  write_gds "$folder/$name.gds" 2026
  printf 'MACRO ncm\n  CLASS BLOCK ;\nEND ncm\n' > "$folder/$name.lef"
  printf 'module ncm (clk);\n  input clk;\nendmodule\n' > "$folder/$name.v"
  printf '*SPEF "ieee 1481-1999"\n*DESIGN "ncm"\n' > "$folder/${name}_typ.spef"
  printf 'library (%s_typ_func) {\n  cell (ncm) {\n  }\n}\n' "$name" > "$folder/${name}_typ_func.lib"
  printf 'create_clock -name clk -period 6.51 [get_ports clk]\n' > "$folder/${name}_func.sdc"
  echo "$name $folder $name.gds $name.lef $name.v ${name}_typ.spef ${name}_typ_func.lib ${name}_func.sdc" \
    >> "$work/views.list"
}

# Run the record on a list and judge its exit code and its report
expect() {
  local name=$1 want=$2 pattern=$3 list=$4 log=$work/$1.log
  echo "release test: $name"
  $digest "$list" "$work/$name.txt" > "$log" 2>&1
  local code=$?
  if { [ "$want" = pass ] && [ $code -eq 0 ]; } || { [ "$want" = fail ] && [ $code -ne 0 ]; }; then
    if grep -q -- "$pattern" "$log"; then
      echo "  ok: exit $code, $(grep -m1 -- "$pattern" "$log" | sed 's/^ *//')"
      passed=$((passed + 1))
      return
    fi
    echo "  FAILED: exit $code, but no line matches '$pattern'"
  else
    echo "  FAILED: exit $code, expected to $want"
  fi
  sed 's/^/    /' "$log"
  failed=$((failed + 1))
}

# Compare one digest of the GDS in two records
same_digest() {
  local name=$1 content=$2 want=$3 first second
  first=$(grep "^first .*first.gds *$content " "$work/good.txt" | awk '{print $NF}')
  second=$(grep "^first .*first.gds *$content " "$work/$name.txt" | awk '{print $NF}')
  echo "release test: $name, GDS $content digest $want"
  if [ -n "$first" ] && { { [ "$want" = same ] && [ "$first" = "$second" ]; } \
      || { [ "$want" = changed ] && [ "$first" != "$second" ]; }; }; then
    echo "  ok: $first against $second"
    passed=$((passed + 1))
  else
    echo "  FAILED: $first against $second"
    failed=$((failed + 1))
  fi
}

write_views first
write_views second
expect good pass "^release_digest: PASS  14 digests of 2 revisions" "$work/views.list"

# Write the first GDS again a year later
cp -r "$work/first" "$work/first_saved"
write_gds "$work/first/first.gds" 2027
expect redated pass "^release_digest: PASS" "$work/views.list"
same_digest redated "dates zeroed" same
same_digest redated "as written" changed
rm -rf "$work/first"
mv "$work/first_saved" "$work/first"

# Remove a Liberty view
mv "$work/second/second_typ_func.lib" "$work/saved.lib"
expect missing fail "missing .*second_typ_func.lib" "$work/views.list"
mv "$work/saved.lib" "$work/second/second_typ_func.lib"

# Give the second revision's Liberty view the first one's library name
cp "$work/second/second_typ_func.lib" "$work/saved.lib"
sed -i 's/second_typ_func/first_typ_func/' "$work/second/second_typ_func.lib"
expect library_name fail "library first_typ_func, not second_typ_func" "$work/views.list"
mv "$work/saved.lib" "$work/second/second_typ_func.lib"

# Rename the cell in the second revision's abstract
cp "$work/second/second.lef" "$work/saved.lef"
sed -i 's/ncm/second/' "$work/second/second.lef"
expect cell_name fail "no MACRO ncm" "$work/views.list"
mv "$work/saved.lef" "$work/second/second.lef"

# List a view without the revision's name
sed 's/ second_func.sdc/ ncm_func.sdc/' "$work/views.list" > "$work/unnamed.list"
expect unnamed fail "ncm_func.sdc does not carry the revision's name second" "$work/unnamed.list"

# Cut the last record off the first GDS
cp "$work/first/first.gds" "$work/saved.gds"
head -c -4 "$work/saved.gds" > "$work/first/first.gds"
expect gds_cut fail "no ENDLIB record" "$work/views.list"
mv "$work/saved.gds" "$work/first/first.gds"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
