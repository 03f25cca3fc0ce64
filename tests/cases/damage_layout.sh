#!/usr/bin/env bash
# Damaged layout files for the fault checks
set -eu
results=build/flow/results/ihp-sg13g2/mayenne_crf/base

case "${1:-}" in
  turn-macro)
    # turn AC0 from MX (FS in DEF) to R0, so that its pins face south
    sed -i -E 's/^( *- u_accum\.u_ac0\.g_512x32\.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist \+ FIXED \( [0-9]+ [0-9]+ \)) FS ;/\1 N ;/' \
      "$results/6_final.def"
    grep -q -E "u_accum\.u_ac0\.g_512x32\.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist \+ FIXED \( [0-9]+ [0-9]+ \) N ;" \
      "$results/6_final.def"
    echo "damage_layout: AC0 turned to R0 in $results/6_final.def"
    ;;
  cut-scan)
    # tie the scan data input of the first scan flop low
    sed -i "0,/\.SCD([^)]*)/s//.SCD(1'b0)/" "$results/6_final.v"
    grep -q "\.SCD(1'b0)" "$results/6_final.v"
    echo "damage_layout: one scan input tied low in $results/6_final.v"
    ;;
  *)
    echo "damage_layout: give turn-macro or cut-scan"
    exit 1
    ;;
esac
