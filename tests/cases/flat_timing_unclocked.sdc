# The top's constraints with apb_clk held low, which leaves the APB flops
# without a clock. The flat timing check must fail on them.
source constraints/ivs_engine.sdc
set_case_analysis 0 [get_ports apb_clk]
