# expect: unconstrained endpoints
# The slice's shift mode with scan_en held at 1, which stops the clock at
# every clock gate, so the registers behind the gates are left untimed.
source constraints/rsq_slice_shift.sdc
set_case_analysis 1 [get_ports scan_en]
