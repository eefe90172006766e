# Sizing of one top unit synthesized alone: its clocks at their periods and
# nothing else, so that every unit is mapped as it is within the top

create_clock -name clk -period 800 [get_ports -quiet clk]
create_clock -name hclk -period 2500 [get_ports -quiet hclk]
