# Figures of release 1.3 (runs partition-5 and eco-5) that release 1.4's targets check reports beside its own, each with its source
run,figure,value,generator
partition-5,setup_SS_ps,32.296,sign-off record: rtf_partition setup_slack_ns (signoff run signoff/rtf_partition.toml --record)
partition-5,hold_FF_ps,9.3,sign-off record: rtf_partition hold_slack_ns (signoff run signoff/rtf_partition.toml --record)
partition-5,hold_SS_ps,17.4,"Barmouth-RTF at commit 028c29c, section Release 1.2 against release 1.1: partition hold at FF / SS, sign-off"
partition-5,drop_VDD_pct,0.348,"Barmouth-RTF at commit 028c29c, section Release 1.2 against release 1.1: partition static drop VDD / VSS"
partition-5,drop_VSS_pct,0.249,"Barmouth-RTF at commit 028c29c, section Release 1.2 against release 1.1: partition static drop VDD / VSS"
partition-5,power_mw,41.6285,sign-off record: rtf_partition power_mw (signoff run signoff/rtf_partition.toml --record)
partition-5,cell_area_um2,3633.82,sign-off record: rtf_partition cell_area_um2 (signoff run signoff/rtf_partition.toml --record)
partition-5,hold_cells,540,"Barmouth-RTF at commit 028c29c, section Release 1.1 against release 1.0: partition hold cells"
partition-5,placed_instances,25716,"scripts/check_targets.py placed count (fill and decaps left out) on the partition's final DEF rebuilt from commit 028c29c"
eco-5,setup_SS_ps,42.071,sign-off record: rtf_top_eco setup_slack_ns (signoff run signoff/rtf_top_eco.toml --record)
eco-5,hold_FF_ps,5.178,sign-off record: rtf_top_eco hold_slack_ns (signoff run signoff/rtf_top_eco.toml --record)
eco-5,hold_SS_ps,20.3,"Barmouth-RTF at commit 028c29c, section Release 1.3 against release 1.2: hold at FF / SS, sign-off"
eco-5,clock_skew_ps,48.5,"Barmouth-RTF at commit 028c29c, section Release 1.3 against release 1.2: clock skew, sign-off"
eco-5,flat_flow_setup_SS_ps,29.3,"Barmouth-RTF at commit 028c29c, section Release 1.3 against release 1.2: flat setup at SS, flow's"
eco-5,flat_signoff_setup_SS_ps,31.7,"Barmouth-RTF at commit 028c29c, section Release 1.3 against release 1.2: flat setup at SS, sign-off's"
eco-5,flat_flow_hold_FF_ps,10.0,"Barmouth-RTF at commit 028c29c, section Release 1.3 against release 1.2: flat hold at FF, flow's"
eco-5,flat_signoff_hold_FF_ps,5.2,"Barmouth-RTF at commit 028c29c, section Release 1.3 against release 1.2: flat hold at FF, sign-off's"
eco-5,flat_flow_hold_SS_ps,20.0,"Barmouth-RTF at commit 028c29c, section Release 1.3 against release 1.2: flat hold at SS, flow's"
eco-5,flat_signoff_hold_SS_ps,20.3,"Barmouth-RTF at commit 028c29c, section Release 1.3 against release 1.2: flat hold at SS, sign-off's"
eco-5,flat_flow_clk_core_spread_SS_ps,47.5,"Barmouth-RTF at commit 028c29c, section Release 1.3 against release 1.2: flat clk_core spread at SS, flow's"
eco-5,flat_signoff_clk_core_spread_SS_ps,46.5,"Barmouth-RTF at commit 028c29c, section Release 1.3 against release 1.2: flat clk_core spread at SS, sign-off's"
eco-5,drop_VDD_pct,1.691,"Barmouth-RTF at commit 028c29c, section Release 1.3 against release 1.2: drop VDD / VSS at the virus power"
eco-5,drop_VSS_pct,1.644,"Barmouth-RTF at commit 028c29c, section Release 1.3 against release 1.2: drop VDD / VSS at the virus power"
eco-5,own_power_mw,17.89,"Barmouth-RTF at commit 028c29c, section Release 1.3 against release 1.2: top's own virus power"
eco-5,cell_area_um2,4236.92,sign-off record: rtf_top_eco cell_area_um2 (signoff run signoff/rtf_top_eco.toml --record)
eco-5,hold_cells,2919,"Barmouth-RTF at commit 028c29c, section Release 1.3 against release 1.2: hold and delay cells / repair buffers"
eco-5,repair_buffers,4849,"Barmouth-RTF at commit 028c29c, section Release 1.3 against release 1.2: hold and delay cells / repair buffers"
eco-5,placed_instances,31129,"scripts/check_targets.py placed count (fill, decaps and the partition copies left out) on the ECO top's final DEF rebuilt from commit 028c29c"
