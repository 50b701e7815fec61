#!/bin/bash
# Usage: tests/antenna_strict.sh [--work DIR] [--gds FILE] LEVEL
# Fails on any gate over the kit's antenna rules when each metal and via layer counts only what is
# joined to the gate up to that layer, as it is while that layer is etched.
set -u
work=build/antenna
gds=""
while [ $# -gt 1 ]; do
  case $1 in
    --work) work=$2; shift 2 ;;
    --gds) gds=$2; shift 2 ;;
    *) break ;;
  esac
done
level=${1:?level}
gds=${gds:-build/$level/final.gds}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$work"
# The deck writes its report relative to the layout's folder, so both paths are made absolute.
work=$(realpath "$work")
gds=$(realpath -m "$gds")
deck=$work/antenna_strict.drc
report=$work/$level.lyrdb
log=$work/$level.log

if [ ! -f "$gds" ] || [ ! -f "$decks/antenna.drc" ]; then
  echo "antenna_strict $level: FAIL (missing $gds or the kit's antenna deck)"
  exit 1
fi

# STRICT DECK
# The kit's deck takes a gate as protected once any diffusion joins its net on any layer, so a
# driver that only a higher metal reaches hides the lower layers' charge. Here a diffusion counts
# for a layer only when it is joined up to that layer.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$deck"
for pattern in '"d" => diode, var =>' "put('has_diode', 0)" 'area(d) > 0.16 ? 0 : area'; do
  if ! grep -qF "$pattern" "$deck"; then
    echo "antenna_strict $level: FAIL (the kit's antenna deck no longer matches the edit: $pattern)"
    exit 1
  fi
done

# RUN
rm -f "$report"
if ! klayout -b -r "$deck" -rd input="$gds" -rd topcell="$level" -rd report="$report" > "$log" 2>&1; then
  echo "antenna_strict $level: FAIL (klayout stopped, see $log)"
  exit 1
fi
python3 tests/antenna_strict_report.py "$report" "$level"
