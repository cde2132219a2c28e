# ============================================================================
# flat_shift_port_case.sdc : shift constraints with scan_en held at its port
# ============================================================================
# Bad case of the flat timing check. The constant at the port reaches every
# clock gate's test enable, so no clock edge reaches the registers behind the
# gates and the shift session clocks fewer registers than the func session.
source constraints/nlc_top.shift.sdc
set_case_analysis 1 [get_ports scan_en]
