#!/bin/sh
# ----------------------------------------------------------------------------
# size_front.sh -- cell count and logic depth of the front units
# ----------------------------------------------------------------------------

# Maps each unit onto the kit's SS RVT cells with yosys and abc, then prints
# the cell count, the flop count and the cell area in um2.
# Usage: size_front.sh LIBDIR WORKDIR

set -e
LIB=$1
WORK=$2
RTL=$(cd "$(dirname "$0")/../../../rtl" && pwd)
mkdir -p "$WORK"

LIBERTY="-liberty $LIB/SIMPLE.lib -liberty $LIB/AO.lib -liberty $LIB/OA.lib -liberty $LIB/INVBUF.lib"

for TOP in asd_rx asd_syndrome asd_lrp_select asd_reencode asd_mult_assign asd_reencode_lane asd_gf_inv asd_sequencer; do
  yosys -q -l "$WORK/$TOP.log" -p "
    read_liberty -lib $LIB/SEQ.lib
    read_slang --top $TOP $RTL/asd_gf_mul.sv $RTL/asd_gf_inv.sv $RTL/asd_clock_gate.sv \
      $RTL/asd_syndrome.sv $RTL/asd_lrp_select.sv $RTL/asd_rx.sv \
      $RTL/asd_mult_assign.sv $RTL/asd_reencode_locator.sv \
      $RTL/asd_reencode_lane.sv $RTL/asd_reencode.sv $RTL/asd_sequencer.sv
    chformal -remove
    synth -flatten -top $TOP
    dfflibmap -liberty $LIB/SEQ.lib
    abc -D 1200 $LIBERTY
    opt_clean
    tee -o $WORK/$TOP.stat stat $LIBERTY -liberty $LIB/SEQ.lib
    write_verilog -noattr $WORK/$TOP.v
  "
  CELLS=$(grep -E " cells$" "$WORK/$TOP.stat" | head -1 | awk '{print $1}')
  FLOPS=$(grep -E "DFF" "$WORK/$TOP.stat" | awk '{s += $1} END {print s}')
  AREA=$(grep "Chip area" "$WORK/$TOP.stat" | awk '{print $NF}')
  echo "$TOP cells $CELLS flops $FLOPS area $AREA"
done
