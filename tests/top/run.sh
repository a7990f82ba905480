#!/bin/sh
# Build and run the top-level smoke testbench with the stand-in lane or,
# with LANE=rtl, with the lane RTL.
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/top_rtl/sim}
LANE=${LANE:-standin}
mkdir -p "$BUILD"

if [ "$LANE" = rtl ]; then
  LANE_FILES="$ROOT/rtl/rec_lane.sv $(ls $ROOT/rtl/lane_*.sv 2>/dev/null || true)"
else
  LANE_FILES="$ROOT/tests/top/lane_standin.sv"
  DEFINES=+define+STANDIN_LANE
fi

echo "building tb_top with the $LANE lane in $BUILD"
verilator --binary --timing -j 2 --unroll-count 16 --assert -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_top $DEFINES -Mdir "$BUILD/$LANE" -o tb_top \
  -I"$ROOT/rtl" "$ROOT/rtl/rec_pkg.sv" \
  "$ROOT/tb/cells/ICGx2_ASAP7_75t_R.sv" $ROOT/rtl/macros/*.sv \
  $ROOT/rtl/rec_sram_*.sv "$ROOT/rtl/rec_clock_gate.sv" "$ROOT/rtl/rec_sync.sv" \
  "$ROOT/rtl/rec_clocks.sv" "$ROOT/rtl/rec_ingress.sv" "$ROOT/rtl/rec_history.sv" \
  "$ROOT/rtl/rec_xbar.sv" "$ROOT/rtl/rec_crc.sv" "$ROOT/rtl/rec_egress.sv" \
  "$ROOT/rtl/rec_regs.sv" "$ROOT/rtl/rec_top.sv" $LANE_FILES \
  "$ROOT/tests/top/tb_top.sv" > "$BUILD/$LANE.build.log" 2>&1 || { tail -40 "$BUILD/$LANE.build.log"; exit 1; }

echo "running tb_top $*"
"$BUILD/$LANE/tb_top" "$@"
