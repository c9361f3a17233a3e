#!/bin/bash
# usage: tests/unit/run_block_writer.sh [build folder], from the project's root
set -u
out=${1:-build/unit_block_writer}
mkdir -p "$out"

rtl="rtl/pbc_pkg.sv $(ls rtl/*.sv | grep -v pbc_pkg.sv | sort)"
verilator --binary --timing -j 4 -Wno-fatal --top-module pbc_block_writer_tb -Mdir "$out/obj" \
  tb/models/*.sv $rtl tests/unit/pbc_block_writer_tb.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }

# scenario, seed and the most assembler stalls allowed (- for none), readies at 100%
failed=0
while read -r scenario seed bound; do
  name=$scenario.$seed
  python3 tests/unit/pbc_block_writer_ref.py gen "$scenario" "$out/$name.hex" "$seed"
  limit=()
  [ "$bound" != - ] && limit=(+max_stalls="$bound")
  "$out/obj/Vpbc_block_writer_tb" +items="$out/$name.hex" +log="$out/$name.beats" "${limit[@]}" > "$out/$name.log" 2>&1
  python3 tests/unit/pbc_block_writer_ref.py check "$out/$name.hex" "$out/$name.beats" >> "$out/$name.log"
  stalls=$(sed -n 's/^SUMMARY.* stalls \([0-9]*\) .*/\1/p' "$out/$name.log")
  if grep -q "^TB PASS" "$out/$name.log" && grep -q "^CHECK PASS" "$out/$name.log"; then
    verdict=pass
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-16s seed %-2s stalls %5s  at most %-3s %s\n' "$scenario" "$seed" "${stalls:-?}" "$bound" "$verdict"
done <<'EOF'
strip 1 0
strip32 1 0
envelope32 1 0
walks 1 -
link 1 -
mixed 1 -
mixed 2 -
restart 1 0
restart108 1 0
restart_falls 1 0
restart_bound 1 0
restart_bound 2 0
restart_bound 3 0
restart_bound 4 0
restart_pair 1 0
restart_peak 1 0
restart_steps 1 0
restart_random 1 0
restart_random 2 0
restart_random 3 0
restart_random 4 0
EOF

echo "$failed failed"
[ "$failed" -eq 0 ]
