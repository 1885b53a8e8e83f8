#!/usr/bin/env bash
set -euo pipefail

platform=${1:?generated set-up folder}
stock=${STOCK_PLATFORM:-$FLOW_HOME/platforms/ihp-sg13g2}
cell_lef=$platform/lef/sg13g2_stdcell.lef

# A variable of a set-up, as the flow reads it. $1 set-up folder, $2 variable.
value() {
  PLATFORM_DIR=$1 make --no-print-directory -s -f - <<MK
include \$(PLATFORM_DIR)/config.mk
all: ; @echo \$($2)
MK
}

clock_buffers=$(value "$platform" CLOCK_BUFFER_CELLS)
clock_inverters=$(value "$platform" CLOCK_INVERTER_CELLS)
cluster_size=$(value "$platform" CTS_CLUSTER_SIZE)
hold_cells=$(value "$platform" HOLD_CELLS)
dont_use=$(value "$platform" DONT_USE_CELLS)
fill=$(value "$platform" FILL_CELLS)
stock_dont_use=$(value "$stock" DONT_USE_CELLS)
stock_fill=$(value "$stock" FILL_CELLS)

# CHECKS
# Every list is set, and every cell in it is one of the kit's.
for name in clock_buffers clock_inverters cluster_size hold_cells dont_use fill; do
  if [ -z "${!name}" ]; then
    echo "cell_lists.sh: the set-up in $platform gives no ${name//_/ }" >&2
    exit 1
  fi
done
for cell in $clock_buffers $clock_inverters $hold_cells $dont_use $fill; do
  if ! grep -q "^MACRO $cell\$" "$cell_lef"; then
    echo "cell_lists.sh: $cell is not a cell of $cell_lef" >&2
    exit 1
  fi
done

# CLOCK TREE
echo "Clock tree"
echo "  buffers     $clock_buffers"
echo "  inverters   $clock_inverters"
echo "  leaf sinks  at most $cluster_size"
echo

# HOLD REPAIR
echo "Hold repair"
echo "  delay cells $hold_cells"
echo

# KEPT OUT
# The reason follows from the list that keeps a cell out and from where that list comes.
listed() {
  [[ " $2 " == *" $1 "* ]]
}

echo "Kept out"
for cell in $dont_use; do
  if listed "$cell" "$hold_cells"; then
    reason="delay cell, barred everywhere but in hold repair"
  elif listed "$cell" "$stock_dont_use"; then
    reason="barred by the kit's flow platform"
  else
    reason="barred by the project's set-up"
  fi
  printf "  %-22s %s\n" "$cell" "$reason"
done
for cell in $stock_fill; do
  if listed "$cell" "$fill"; then
    continue
  elif [[ $cell == *decap* ]]; then
    reason="not used as fill, because decap cells placed as fill break rule M1.b"
  else
    reason="not used as fill"
  fi
  printf "  %-22s %s\n" "$cell" "$reason"
done
