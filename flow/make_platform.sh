#!/usr/bin/env bash
set -euo pipefail

stock=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
target=${1:?target folder}
staging=$target.staging
macros="RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist"

rm -rf "$staging"
mkdir -p "$staging"
cp -rL "$stock"/. "$staging"/

# SRAM VIEWS
for macro in $macros; do
  cp "$sram/lef/$macro.lef" "$staging/lef/"
  cp "$sram/gds/$macro.gds" "$staging/gds/"
  cp "$sram/verilog/$macro.v" "$staging/verilog/"
  for corner in slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C; do
    cp "$sram/lib/${macro}_$corner.lib" "$staging/lib/"
  done
done

# WIRE PARASITICS
# Estimates take the table fitted to the routed tile's extraction. The stock one is a
# correlation from other designs, with no TopMetal1, no Metal1 capacitance and 2 ohm vias
# where the kit and its extraction have 20.
cp "$(dirname "$0")/rc/layer_rc.tcl" "$staging/setRC.tcl"

# TRACKS
# Metal1 to Metal5 on the cells' own grid (0.48 um sites, 0.42 um in a 3.78 um row).
# The stock Metal5 pitch of 3.48 um and 0.48 um in y on Metal1 miss the pins.
{
  for layer in Metal1 Metal2 Metal3 Metal4 Metal5; do
    echo "make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42"
  done
  grep -E '^make_tracks Top' "$stock/make_tracks.tcl"
} > "$staging/make_tracks.tcl"

# GLOBAL ROUTE LAYERS
# The placer reads these too, so placement keeps a uniform 0.3. The crowding of Metal2
# under the pins is taken up by the per-layer values that global routing sources.
cat > "$staging/fastroute.tcl" <<'TCL'
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
TCL
cat > "$staging/route_layers.tcl" <<'TCL'
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
TCL

# PROJECT SETTINGS
cat >> "$staging/config.mk" <<'MK'

# Radville-ACQ settings, appended by flow/make_platform.sh
export HOLD_CELLS = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
export DONT_USE_CELLS += $(HOLD_CELLS)
export CLOCK_BUFFER_CELLS = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CLOCK_INVERTER_CELLS = sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
export CTS_BUF_LIST = $(CLOCK_BUFFER_CELLS)
export CTS_CLUSTER_SIZE = 8
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export ROUTE_LAYERS_TCL = $(PLATFORM_DIR)/route_layers.tcl
MK

# SYNTHESIS BARS THE SAME CELLS
PLATFORM_DIR=$staging make --no-print-directory -s -f - <<'MK' > "$staging/dont_use.txt"
include $(PLATFORM_DIR)/config.mk
all: ; @echo $(DONT_USE_CELLS)
MK

# CONTENT STAMP AND COPY
# Only files whose content changed are copied, so that the others keep their dates.
(cd "$staging" && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum) > "$staging/SHA256SUMS"
mkdir -p "$target"
rsync -rc --delete "$staging"/ "$target"/
rm -rf "$staging"
