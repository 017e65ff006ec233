#!/bin/bash
set -euo pipefail

top=$1
netlist=$(realpath "$2")
mkdir -p "$3/in"
folder=$(realpath "$3")
stages=$(realpath "$4")
threads=$5
shift 5
sources=("$@")

libdir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in RVT LVT SLVT; do
    for group in SIMPLE AO OA INVBUF SEQ; do
        libraries+=("$(ls "$libdir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | sort | head -1)")
    done
done
libraries+=("$libdir/fakeregfile_128x64.lib" "$libdir/fakeregfile_64x64.lib")

# reference without the scan outputs, which the RTL ties low and the layout stitches
lib_words=()
for lib in "${libraries[@]}"; do
    lib_words+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_words[@]}" --remove-port scan_out \
    -o "$folder/in/ref.v" --findings "$folder/in/findings.txt" "${sources[@]}"
cp "$netlist" "$folder/in/net.v"

# The checker refuses inputs in its own folder and paths through links, so it runs in the
# real folder with its inputs one folder below.
quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk']
constants: {scan_en: 0}
hints: ['$stages']
threads: $threads
budget_wall_s: 1800
report_json: 'report.json'
JOB
cd "$folder"
eqcheck --config job.yaml
