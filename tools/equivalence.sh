#!/bin/sh
# Proves a layout stage's netlist equal to the RTL with scan held off.
# tools/equivalence.sh TOP WORK_DIR STAGE_DIR SYNTH_DIR RTL_FILES..
# Hardened blocks in the netlist are boxes compared at their pins: BLACKBOX names their modules
# and BLACKBOX_LIBERTY their timing views. RESET (such as rst_n=0) starts the proof from that
# reset held for RESET_CYCLES ticks. BUDGET_WALL_S bounds the search in seconds (1800 unless
# given). The exit code is eqcheck's: 0 equal, 1 different, other no verdict. A step before the
# check that fails exits 5, as eqcheck does when it cannot run.
set -e
trap 'exit 5' EXIT
top=$1
work=$2
stage=$3
synth=$4
shift 4

platform=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=""
for vt in RVT LVT SLVT; do
    libraries="$libraries $platform/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
    libraries="$libraries $platform/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
    libraries="$libraries $platform/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
    libraries="$libraries $platform/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
    libraries="$libraries $platform/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
done
libraries="$libraries $platform/fakeram7_64x256.lib $platform/fakeregfile_64x64.lib"

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# folder with every input one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/difference.vcd"
mkdir -p "$work/in"

# REFERENCE
# The scan outputs are tied low in the RTL and rewired in layout, so neither side keeps them.
gatesyn ref --top "$top" $(for lib in $libraries; do echo --lib $lib; done) \
    $(for module in ${BLACKBOX:-}; do echo --blackbox $module; done) --threads 4 \
    --remove-port scan_out --findings "$work/in/ref.found" -o "$work/in/ref.v" "$@" \
    > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 5; }

# NETLIST
DESIGN=$top BUILD=$(dirname "$stage") STAGE_DB="$stage/$top.odb" NETLIST_OUT="$work/in/net.v" FLOW_HOOKS=tools/flow_hooks.tcl \
    laypnr -exit tools/equivalence_netlist.tcl > "$work/netlist.log" 2>&1 \
    || { tail -20 "$work/netlist.log"; exit 5; }
cp -r "$synth/stages" "$work/in/stages"

# HARDENED BLOCKS
# The blocks' timing views take the place of the box file. With bare boxes eqcheck gave no answer
# (a control hazard at the registers that feed the slices), and the synthesis stages in the hints,
# which name the blocks as cells of these views, could not be read.
inputs="['in/ref.v', 'in/ref.v.boxes']"
candidate="['in/net.v', 'in/ref.v.boxes']"
for view in ${BLACKBOX_LIBERTY:-}; do
    cp "$view" "$work/in/"
    libraries="$libraries in/$(basename "$view")"
    inputs="'in/ref.v'"
    candidate="'in/net.v'"
done

# JOB
# Scan enable is held low, so the scan flops act as the RTL's plain registers.
{
    echo "input_paths:"
    echo "  - $inputs"
    echo "  - $candidate"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(echo $libraries | sed "s/ /', '/g; s/^/'/; s/\$/'/")]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "constants: {scan_en: 0}"
    if [ -n "${RESET:-}" ]; then
        echo "reset: {$(echo "$RESET" | sed 's/=/: /')}"
        echo "reset_cycles: ${RESET_CYCLES:-4}"
    fi
    echo "hints: ['in/stages']"
    echo "threads: 4"
    echo "budget_wall_s: ${BUDGET_WALL_S:-1800}"
    echo "report_json: report.json"
    echo "trace_vcd: difference.vcd"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
trap - EXIT
eqcheck --config job.yaml
