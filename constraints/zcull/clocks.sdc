create_clock -name clk -period 690 [get_ports clk]

# The divider's clock gate passes every second clk pulse while axi_clk_en is high, so axi_clk
# keeps the high phase of clk at twice its period.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} [get_pins *u_axi_clock_gate.u_icg/GCLK]

create_clock -name tck -period 20000 [get_ports tck]
