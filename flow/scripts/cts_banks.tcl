# Register-bank subtrees of cmmb_sync

read_db $::env(BUILD_DIR)/6_1_tree.odb
source flow/scripts/setup.tcl
source flow/scripts/reports.tcl
source flow/scripts/backend_common.tcl
read_constraints $::env(SDC_FILE)
load_settings
set block [ord::get_db_block]

# Find the register-bank gates' clock nets
set bank_nets {}
set bank_gates {}
foreach inst [$block getInsts] {
    if {![string match *sdlclkp* [[$inst getMaster] getName]] || [string match *_control.* [$inst getName]]} continue
    lappend bank_nets [[[$inst findITerm GCLK] getNet] getName]
    lappend bank_gates $inst
}
puts "cts: [llength $bank_nets] register-bank subtrees to build"

# Build each bank's subtree from its gate, which stays beside its root gate
# Placed only, the builder moved each bank gate towards its registers, up to 550 um from its root gate.
set_max_transition $::env(CTS_MAX_SLEW) -clock_path [all_clocks]
foreach inst $bank_gates { $inst setPlacementStatus LOCKED }
if {[llength $bank_nets]} {
    clock_tree_synthesis -clk_nets [join $bank_nets " "] -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
        -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
        -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets -dont_use_dummy_load -apply_ndr none
}
foreach inst $bank_gates { $inst setPlacementStatus FIRM }

# Move registers off branch nets, and give far registers leaves of their own
source flow/scripts/cts_leaves.tcl

legalize
write_db $::env(BUILD_DIR)/6_2_banks.odb
