# ============================================================================
# mic_tile_views.sdc  Constraints for the tile's timing views
# ============================================================================
# Clock alone, with scan enable free, so that the views carry the arcs of
# both modes. The top adds its own drivers, loads and derates.

create_clock -name clk -period 941.176 [get_ports clk]
