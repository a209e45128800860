#!/bin/sh
# Spoilt copies of the hand-off views, one fault a folder, for the checks'
# -bad targets.
#   tests/handoff/bad_views.sh VIEWS BAD
# pins: the abstract's outline is 10 um narrower and cmd_valid moves to the
# east edge. models: the fast traffic model stands as the slow one. arc:
# the slow traffic model keeps its clocked arcs on rst_n, which are
# optimistic since they count the clock latency that the bound leaves out.
# constraints: the slow traffic constraints misname cmd_valid and source a
# file.
set -e
views=$1
bad=$2
rm -rf "$bad"
for fault in pins models arc constraints; do
  mkdir -p "$bad/$fault"
  for file in "$views"/*; do
    [ -f "$file" ] && ln -s "$(realpath "$file")" "$bad/$fault/$(basename "$file")"
  done
done

width=$(sed -n 's/^ *SIZE \([0-9.]*\) BY .*/\1/p' "$views/demod.lef")
rm "$bad/pins/demod.lef"
awk -v width="$width" '
  /^ *SIZE / { $2 = width - 10; print "  " $0; next }
  /^ *PIN cmd_valid$/ { moving = 1 }
  moving && /^ *RECT / { printf "        RECT  %.3f %s %.3f %s ;\n", width - 0.72, $3, width, $5; next }
  moving && /^ *END cmd_valid$/ { moving = 0 }
  { print }
' "$views/demod.lef" > "$bad/pins/demod.lef"

rm "$bad/models/demod_traffic_slow_1p08V_125C.lib"
cp "$views/demod_traffic_fast_1p32V_m40C.lib" "$bad/models/demod_traffic_slow_1p08V_125C.lib"

rm "$bad/arc/demod_traffic_slow_1p08V_125C.lib"
cp "$views/work/written_demod_traffic_slow_1p08V_125C.lib" "$bad/arc/demod_traffic_slow_1p08V_125C.lib"
python3 scripts/handoff_async.py "$bad/arc/demod_traffic_slow_1p08V_125C.lib" rx_rst_n pll_sel pll_ack > /dev/null

rm "$bad/constraints/demod_traffic_slow_1p08V_125C.sdc"
sed -e 's/\bcmd_valid\b/cmd_vld/' -e '$a source constraints/environment.tcl' \
  "$views/demod_traffic_slow_1p08V_125C.sdc" > "$bad/constraints/demod_traffic_slow_1p08V_125C.sdc"
echo "bad views in $bad"
