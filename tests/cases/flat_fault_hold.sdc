# 200 ps of hold uncertainty at the clock pin of the merge register that u_tile5/res_data[57] feeds raise the
# hold need of every path into that register by 192 ps over the clock's 8 ps, and so of the crossing from the tile.
# No other register and no setup check changes. A set_min_delay through the pin, to the register or from the
# tile register was not used: OpenSTA's search of the whole design does not apply it here (a report with -through
# or -to does), so the check, which reads the worst path of each group, would not see it.
set_clock_uncertainty -hold 200 [get_pins -of_objects [get_cells -of_objects [get_fanout -from [get_pins {u_tile5/res_data[57]}] -endpoints_only -flat]] -filter "is_clock"]
