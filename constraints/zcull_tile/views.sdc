# The top applies its own drivers, uncertainty and derates to these views, so they are left
# out here. A driver on clk would also be counted into every arc of the views.
create_clock -name clk -period 690 [get_ports clk]
