name,figure,value
longclaw_gtc,bench_cycles,53834
longclaw_gtc,bench_line_rate_gbps,2.4883
longclaw_gtc,cell_area_um2,1.44505e+06
longclaw_gtc,core_area_um2,6.74711e+06
longclaw_gtc,die_area_um2,6.85874e+06
longclaw_gtc,excepted_endpoints,8
longclaw_gtc,exceptions,6
longclaw_gtc,hold_slack_ns,0.123964
longclaw_gtc,max_delays_ns,6.43
longclaw_gtc,period_ns,12.86
longclaw_gtc,power_mw,168.579
longclaw_gtc,setup_slack_ns,0.05463
longclaw_gtc,synth_cells,88159
longclaw_gtc,timed_endpoints,65316
longclaw_gtc,wire_length_um,6.23787e+06
