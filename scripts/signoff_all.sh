#!/usr/bin/env bash
# ==========================================================================
# scripts/signoff_all.sh
# Full build and sign-off of both levels
# ==========================================================================
set -uo pipefail

failed=0

# SIGNOFF_FLAGS passes extra options to both sign-off runs, such as --release
# for the release bars
read -r -a flags <<< "${SIGNOFF_FLAGS:-}"

run_step() {
    local name=$1
    shift
    echo "=== $name"
    if ! "$@"; then
        echo "*** $name failed"
        failed=$((failed + 1))
    fi
}

# Partition
run_step build-part make -j1 route-part gds-part views-part handoff-part
run_step signoff-part signoff run signoff/xpi_part.toml --out build/signoff/xpi_part -j 8 "${flags[@]}"

# Top, on the partition's routed views
run_step build-top make -j1 route-top gds-top handoff-top
run_step signoff-top signoff run signoff/xpi_top.toml --out build/signoff/xpi_top -j 8 "${flags[@]}"

# Own checks on the final netlists and sign-off's parasitics and currents
SPEF_SLOW=parasitics/slow_1p08V_125C.spef
SPEF_FAST=parasitics/fast_1p32V_m40C.spef
run_step own-checks make -k -j1 own-checks \
    PART_NETLIST=build/xpi_part/final.v TOP_NETLIST=build/xpi_top/final.v \
    PART_SPEF_slow=build/signoff/xpi_part/$SPEF_SLOW PART_SPEF_fast=build/signoff/xpi_part/$SPEF_FAST \
    TOP_SPEF_slow=build/signoff/xpi_top/$SPEF_SLOW TOP_SPEF_fast=build/signoff/xpi_top/$SPEF_FAST \
    'GEOMETRY_DB=build/$(LEVEL)/final.odb'

run_step handoff make -j1 handoff

# A release runs the kit's extra DRC rules on both final GDS files, which the
# release bars leave out at this size
if [[ " ${flags[*]} " == *" --release "* ]]; then
    run_step drc-extra make -k -j1 drc-extra
fi

run_step xprop-netlists make -j1 check-xprop-netlist \
    XPROP_NETLISTS="build/xpi_top/final.v build/xpi_part/final.v"

echo "$failed steps failed"
test "$failed" -eq 0
