# ============================================================================
# tucana_mic_views.sdc  Constraints for the top's timing views
# ============================================================================
# Clocks alone, with scan enable free, so that the views carry the arcs of
# both modes. The chip adds its own drivers, loads and derates.

create_clock -name clk  -period 941.176 [get_ports clk]
create_clock -name pclk -period 10000   [get_ports pclk]
