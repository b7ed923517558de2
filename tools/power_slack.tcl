# ============================================================================
# power_slack.tcl
# Worst setup slack of each cell at SS, by laypnr
# ============================================================================

proc plain {object} {
    string map {\\ {}} [get_full_name $object]
}

suppress_message STA 1212
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
read_spef $::env(POWER_SPEF)
# The sign-off timing SDC gives loads in fF.
set_cmd_units -time ns -capacitance fF -resistance kOhm
foreach sdc $::env(POWER_SDC) {
    read_sdc $sdc
}

report_worst_slack -max -digits 4
report_tns -digits 4

# A cell's slack is the worst of its output pins; INF where nothing is timed.
file mkdir $::env(POWER_OUT)
set table [open $::env(POWER_OUT)/slack.tsv w]
puts $table "instance\tcell\tslack_ns"
foreach inst [get_cells *] {
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    set worst INF
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
            set worst $slack
        }
    }
    puts $table [join [list [plain $inst] [get_property $inst ref_name] $worst] \t]
}
close $table
