#!/usr/bin/env bash
# Damaged abstract for the abstract check
set -eu

# Run it in a copy of the project only: the check writes a fresh abstract
# where there is none, and a damaged one left here would fail it.
abstract=build/abstract_fault/mayenne_crf.lef

echo "damage_abstract: writing a fresh abstract to $abstract"
rm -f "$abstract"
make -s abstract ABSTRACT="$abstract"
read -r width height < <(sed -n -E 's/^ *SIZE ([0-9.]+) BY ([0-9.]+) ;/\1 \2/p' "$abstract")
test -n "$width" && test -n "$height"

case "${1:-notch}" in
  notch)
    # put a Metal3 obstruction in the middle of the north-east quarter
    rect=$(awk -v w="$width" -v h="$height" 'BEGIN { printf "%.3f %.3f %.3f %.3f", 0.7 * w, 0.7 * h, 0.8 * w, 0.8 * h }')
    sed -i "/^  OBS/,/^  END/s/^    LAYER Metal3 ;\$/&\n      RECT $rect ;/" "$abstract"
    grep -q "^      RECT $rect ;" "$abstract"
    echo "damage_abstract: Metal3 obstruction $rect in the notch of $abstract"
    ;;
  top-metal)
    # obstruct TopMetal2 over the south-west corner
    sed -i '/^  OBS/,/^  END/s/^  END$/    LAYER TopMetal2 ;\n      RECT 0 0 100 100 ;\n&/' "$abstract"
    grep -q "^    LAYER TopMetal2 ;" "$abstract"
    echo "damage_abstract: TopMetal2 obstruction in $abstract"
    ;;
  size)
    # widen the abstract by 10 um
    wider=$(awk -v w="$width" 'BEGIN { printf "%.3f", w + 10 }')
    sed -i -E "s/^( *SIZE )[0-9.]+ BY/\1$wider BY/" "$abstract"
    grep -q "SIZE $wider BY" "$abstract"
    echo "damage_abstract: SIZE $wider BY $height in $abstract"
    ;;
  *)
    echo "damage_abstract: give notch, top-metal or size"
    exit 1
    ;;
esac
