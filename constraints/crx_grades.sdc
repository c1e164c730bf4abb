# Speed grades. CRX_GRADE picks one: 80 for crx (clk_core at 80 MHz) or 100 for crx_fast.
# Both take one layout. clk_acq and clk_bit follow clk_core through the divider, and the
# west and east port budgets keep their share of the clk_core period.
if {![info exists ::env(CRX_GRADE)]} {
    error "CRX_GRADE is not set: 80 or 100"
}
switch -- $::env(CRX_GRADE) {
    80 {
        set core_period 12.5
        set sample_input_max 11.0
        set record_ready_max 5.0
        set record_output_max 6.0
    }
    100 {
        set core_period 10.0
        set sample_input_max 8.8
        set record_ready_max 4.0
        set record_output_max 4.8
    }
    default {
        error "CRX_GRADE $::env(CRX_GRADE) is not a grade: 80 or 100"
    }
}

# hclk and its ahb budgets are the same in both grades
set hclk_period 20.0

# setup uncertainty: 3% of each period
set core_setup_uncertainty [expr {0.03 * $core_period}]
set acq_setup_uncertainty [expr {0.06 * $core_period}]
set bit_setup_uncertainty [expr {0.12 * $core_period}]
set hclk_setup_uncertainty [expr {0.03 * $hclk_period}]
