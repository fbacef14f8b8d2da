# flim_engine synthesis

# Read the words from make
set settings [dict create -top flim_engine -queue_depth 8 -threads 4 -rtl {} -libs {} -lefs {} \
                  -sdc constraints/func.sdc -sdc_dir /opt/signoff -dont_use {} -clock_gate sg13g2_slgcp_1 \
                  -goal {} -effort {} -out build/flim_engine/synth]
foreach {name value} $argv {
    if {![dict exists $settings $name]} { error "synth.tcl: unknown setting $name" }
    dict set settings $name $value
}
dict for {name value} $settings { set $name $value }
file mkdir ${-out}
puts "synth.tcl: top ${-top}, QUEUE_DEPTH ${-queue_depth}, [llength ${-rtl}] RTL files, ${-threads} threads"

# Read the slow corner, the SRAM last
foreach lib ${-libs} { read_liberty $lib }
set_dont_use ${-dont_use}
set_thread_count ${-threads}

# Read the wires and sizes of the kit
read_lef -tech [lindex ${-lefs} 0]
read_lef -library [lrange ${-lefs} 1 end]

# Read the RTL
read_rtl -top ${-top} -parameter QUEUE_DEPTH=${-queue_depth} ${-rtl}

# Keep every register of the RTL under its name and polarity, so that the
# RTL equivalence check of sign-off can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Gate register groups with the scan-ready clock gate
set_clock_gating -cells ${-clock_gate}

# Read the functional constraints
read_sdc -read_dir ${-sdc_dir} ${-sdc}

# Build the netlist with the stages and hints for equivalence
file delete -force ${-out}/stages ${-out}/hints
set build_options {}
if {${-goal} ne ""} { lappend build_options -goal ${-goal} }
if {${-effort} ne ""} { lappend build_options -effort ${-effort} }
if {[llength $build_options]} { puts "synth.tcl: building with $build_options" }
synthesize -stages ${-out}/stages {*}$build_options
write_hints ${-out}/hints

# Write the netlist and the reports
write_netlist ${-out}/${-top}.v

# Record the registers, cells and timing
write_register_record -flat ${-out}/registers.tsv
report_results > ${-out}/report.txt
report_worst_slack -max -digits 3 >> ${-out}/report.txt
report_cell_usage -flat >> ${-out}/report.txt
report_checks -path_count 20 -format end > ${-out}/ends.txt
report_checks -path_count 3 > ${-out}/paths.txt
report_estimate > ${-out}/estimate.txt
