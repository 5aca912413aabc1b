# 200 ps of minimum delay through u_tile5/res_data[57] raise the hold need of that crossing into the merge
# by 200 ps, where the release build keeps 97.5 ps at FF. No other path and no setup check changes.
set_min_delay 200 -through [get_pins {u_tile5/res_data[57]}]
