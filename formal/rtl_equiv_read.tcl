# One tree's RTL for the RTL equivalence proof, flat, with clock gates and SRAMs as black boxes
package require json

set root $::env(RTL_EQUIV_ROOT)
set out $::env(RTL_EQUIV_OUT)
set cells $::env(RTL_EQUIV_CELLS)

set handle [open $root/design.json]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]
set files {}
foreach file [dict get $design files] {
    lappend files $root/$file
}

# Design
# Arrays stay registers, so that every register keeps its RTL name.
yosys read_verilog -lib {*}$cells
yosys read_slang --threads 4 --top $top --no-implicit-memories --blackboxed-module ddc_clock_gate {*}$files
yosys hierarchy -check -top $top
yosys proc
yosys flatten

# The sine table is a ROM, mapped to logic here. proc leaves x on branches that a later
# assignment overrides, and -mux_undef takes them out. Any x left is refused later.
yosys memory_collect
yosys memory_map
yosys opt_expr -mux_undef
yosys write_json $out/design.json

# Clock gate wrapper alone
yosys design -reset
yosys read_verilog -lib {*}$cells
yosys read_slang --threads 4 --top ddc_clock_gate {*}$files
yosys write_json $out/wrapper.json
