#!/usr/bin/env bash
# Sources for the side-by-side accumulator bench
set -eu

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "prepare: give the output folder and, for a planted fault, its name"
  exit 1
fi
out=$1
fault=${2:-}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
before=49e9c9d
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# take the accumulator and its SRAM wrapper of the commit before the cuts
git -C "$root" cat-file -e "$before^{commit}" 2>/dev/null \
  || { echo "prepare: commit $before is not in the history of $root, so the bench can't run"; exit 1; }
rm -rf "$out"
mkdir -p "$out/rtl"
out=$(cd "$out" && pwd)
git -C "$root" show "$before:rtl/crf_accum.sv" \
  | sed -e 's/\bcrf_accum\b/crf_accum_before/g' -e 's/\bcrf_sram_2p\b/crf_sram_2p_before/g' \
  > "$out/rtl/crf_accum_before.sv"
git -C "$root" show "$before:rtl/crf_sram_2p.sv" \
  | sed -e 's/\bcrf_sram_2p\b/crf_sram_2p_before/g' \
  > "$out/rtl/crf_sram_2p_before.sv"
grep -q "^module crf_accum_before" "$out/rtl/crf_accum_before.sv"
grep -q "^module crf_sram_2p_before" "$out/rtl/crf_sram_2p_before.sv"
echo "prepare: release 1.1 accumulator from $before"

# take the unit under test from the working tree, or from the commit that
# AFTER names, with the fault if one is named
for file in crf_pkg.sv crf_clock_gate.sv crf_accum_merge.sv crf_sram_2p.sv crf_accum.sv; do
  if [ -n "${AFTER:-}" ]; then
    git -C "$root" show "$AFTER:rtl/$file" > "$out/rtl/$file"
  else
    cp "$root/rtl/$file" "$out/rtl/"
  fi
done
echo "prepare: unit under test from ${AFTER:-the working tree}"
if [ -n "$fault" ]; then
  test -f "$here/fault_$fault.patch" || { echo "prepare: no fault $fault in $here"; exit 1; }
  patch --quiet -d "$out" -p1 < "$here/fault_$fault.patch"
  echo "prepare: planted fault $fault"
fi

# list the sources, the kit's SRAM and cell models last
cat > "$out/files.f" <<EOF
+define+FUNCTIONAL
$out/rtl/crf_pkg.sv
$out/rtl/crf_clock_gate.sv
$out/rtl/crf_accum_merge.sv
$out/rtl/crf_sram_2p.sv
$out/rtl/crf_accum.sv
$out/rtl/crf_sram_2p_before.sv
$out/rtl/crf_accum_before.sv
$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
-v $cells/sg13g2_stdcell.v
-v $cells/sg13g2_udp.v
$here/tb_accum_power_equiv.sv
EOF
echo "prepare: wrote $out/files.f"
