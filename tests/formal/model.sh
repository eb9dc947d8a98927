#!/bin/bash
# model.sh TOP OUT.json FILES... : flattened model of a proof top, every gated flop as an enable flop
set -e
top=$1; out=$2; shift 2
here=$(dirname "$0")
yosys -q -l "${out%.json}.yosys.log" -p "read_verilog -lib $here/icg_box.v; read_slang --top $top --ignore-timing ${SLANG_OPTIONS:-} -Irtl $*; hierarchy -top $top; proc; flatten; opt_expr; opt_clean; write_json ${out%.json}.gated.json"
python3 "$here/gated_to_enable.py" "${out%.json}.gated.json" "$out"
