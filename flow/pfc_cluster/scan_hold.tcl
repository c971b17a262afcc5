# =============================================================================
# scan_hold.tcl
# Repair-only exception for scan hops between core and control clocks
# =============================================================================
# Repair runs in func with scan_en free, so that each scan hop gets hold
# repair on the functional clocks. A hop between a control register and a
# core register then reads as a crossing between two clocks, although in
# shift both take phase 3 from trees balanced to each other, and repair
# would pad it against the divided clock's other edge. Such hops are left
# to the shift-mode sign-off. The exception lives in the flow only.
set control_scan_inputs {}
set core_scan_inputs    {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SI"] {
    if {[string match u_ctrl.* [get_full_name $pin]] || [string match u_ctrl_rst_sync.* [get_full_name $pin]]} {
        lappend control_scan_inputs $pin
    } else {
        lappend core_scan_inputs $pin
    }
}
puts "scan_hold: [llength $control_scan_inputs] control and [llength $core_scan_inputs] core scan inputs"
set_false_path -hold -from [get_clocks core_clk] -to $control_scan_inputs
set_false_path -hold -from [get_clocks ctrl_clk] -to $core_scan_inputs
