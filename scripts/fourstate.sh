#!/bin/bash
# Four-state simulation of the RTL in Icarus with the kit's SRAM and cell models
set -euo pipefail
cd "$(dirname "$0")/.."

OUT=${FOURSTATE_OUT:-build/fourstate}
RTL=${FOURSTATE_RTL:-$(grep -v '^#' rtl/files.txt | tr '\n' ' ')}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$OUT"
rm -f "$OUT/merced_hn.v" "$OUT/sim" "$OUT/fourstate.log"

for tool in yosys iverilog vvp; do
  command -v $tool >/dev/null || { echo "FOURSTATE FAIL: $tool not found"; exit 1; }
done

# Icarus does not elaborate the RTL's packed arrays, so yosys writes it out as plain
# Verilog first. Kit cells and macros stay instances and take the kit's own models.
yosys -q -l "$OUT/yosys.log" -p "
  read_liberty -lib $KIT/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty -lib $KIT/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib
  read_liberty -lib $KIT/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
  read_slang $RTL --top merced_hn
  hierarchy -top merced_hn
  proc
  bwmuxmap
  demuxmap
  opt_clean
  write_verilog -noattr $OUT/merced_hn.v
" || { echo "FOURSTATE FAIL: yosys could not read the RTL"; exit 1; }

iverilog -g2012 -o "$OUT/sim" -s fourstate_tb \
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$OUT/merced_hn.v" tests/fourstate_tb.sv 2> "$OUT/iverilog.log" \
  || { grep -v "ifnone" "$OUT/iverilog.log" | head -20; echo "FOURSTATE FAIL: iverilog"; exit 1; }

timeout 300 vvp -n "$OUT/sim" > "$OUT/fourstate.log" || true
cat "$OUT/fourstate.log"
grep "^FOURSTATE " "$OUT/fourstate.log" | tail -n 1 | grep -q "^FOURSTATE PASS"
