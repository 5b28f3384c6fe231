#!/bin/bash
# Copy flow inputs by content

set -euo pipefail
project=$1
rtl=$2
inputs=$3
results=$4

# Copy only files whose content changed, so that make sees new times only there
changed=""
for folder in macros constraints flow rtl; do
  source_folder=$project/$folder
  [ "$folder" = rtl ] && source_folder=$rtl
  mkdir -p "$inputs/$folder"
  changed+=$(rsync -rLc --delete --out-format="$folder/%n" "$source_folder/" "$inputs/$folder/")$'\n'
done
changed=$(grep -v '/$' <<<"$changed" | sed '/^$/d' | sort -u || true)
if [ -z "$changed" ]; then
  echo "sync_inputs: no input changed"
  exit 0
fi
echo "sync_inputs: changed:"
sed 's/^/  /' <<<"$changed"

# Drop results of stages whose hooks make does not track
stale() {
  for result in "$@"; do
    if [ -e "$results/$result" ]; then
      echo "sync_inputs: removing $result"
      rm -f "$results/$result"
    fi
  done
}
while read -r file; do
  case "$file" in
    flow/config.mk) stale 1_1_yosys_canonicalize.rtlil ;;
    flow/floorplan.mk|flow/outline.tcl|flow/pin_order.cfg|flow/scan_replace.tcl) stale 2_1_floorplan.odb ;;
    flow/macros.tcl) stale 2_2_floorplan_macro.odb ;;
    flow/checks/supplies.tcl|flow/supply_pins.tcl) stale 2_4_floorplan_pdn.odb ;;
    flow/place.mk|flow/read_constraints.tcl|flow/checks/constrained.tcl|flow/place_repair.tcl|flow/post_global_place.tcl|flow/scan_stitch.tcl) stale 3_3_place_gp.odb ;;
    flow/cts.mk|flow/cts_pre.tcl|flow/cts_post.tcl|flow/scan_timing.tcl|flow/scan_stitch.tcl|flow/scan_ports.tcl) stale 4_1_cts.odb ;;
    flow/route.mk|flow/grt_pre.tcl|flow/grt_post.tcl) stale 5_1_grt.odb ;;
    flow/route_post.tcl|flow/route_check.tcl) stale 5_2_route.odb 5_4_eco.odb ;;
    flow/eco.tcl|flow/eco_vt.tcl) stale 5_4_eco.odb ;;
  esac
done <<<"$changed"
