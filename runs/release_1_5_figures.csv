# Figures of release 1.5 (runs partition-8 and eco-6, the metal-only ECO on top-30's cells) that release 2.0's targets check reports beside its own, each with its source
run,figure,value,generator
partition-8,setup_SS_ps,67.615,sign-off record: rtf_partition setup_slack_ns (runs/signoff.csv)
partition-8,hold_FF_ps,8.982,sign-off record: rtf_partition hold_slack_ns (runs/signoff.csv)
partition-8,hold_SS_ps,16.7,"Barmouth-RTF, section Release 1.4 against release 1.3: partition hold at FF / SS, sign-off"
partition-8,clock_skew_ps,17.373,"sign-off report.json of run partition-8, figure clock_skew_ns"
partition-8,drop_VDD_pct,0.322,"Barmouth-RTF, section Release 1.4 against release 1.3: partition drop VDD / VSS at the virus power"
partition-8,drop_VSS_pct,0.262,"Barmouth-RTF, section Release 1.4 against release 1.3: partition drop VDD / VSS at the virus power"
partition-8,power_mw,41.7086,sign-off record: rtf_partition power_mw (runs/signoff.csv)
partition-8,cell_area_um2,3679.74,sign-off record: rtf_partition cell_area_um2 (runs/signoff.csv)
partition-8,cells,23433,"sign-off report.json of run partition-8, figure placed_cells, equal to the targets check's count of cells without fill, decap and taps"
partition-8,slvt_pct,2.6,"release 1.5's targets check report (make signoff at commit b906d8d): rtf_partition SLVT share"
partition-8,hold_cells,477,"Barmouth-RTF, section Release 1.4 against release 1.3: hold cells, partition / top"
partition-8,repair_buffers,1324,"release 1.5's targets check report (make signoff at commit b906d8d): rtf_partition repair buffers"
partition-8,placed_instances,26052,"release 1.5's targets check report (make signoff at commit b906d8d): rtf_partition placed instances"
partition-8,spare_cells,320,"Barmouth-RTF specification, section Clusters and reach: 20 clusters of 360 cells, less one TIELO and one TIEHI a cluster"
partition-8,tie_cells,40,"Barmouth-RTF specification, section Clusters and reach: one TIELO and one TIEHI in each of 20 clusters"
partition-8,spare_area_pct,1.16,"Barmouth-RTF specification, section Clusters and reach: share of own cell area, partition"
partition-8,spare_reach_um,23.7,"Barmouth-RTF specification, section Clusters and reach: worst flop, partition (flops only)"
eco-6,setup_SS_ps,44.968,sign-off record: rtf_top_eco setup_slack_ns (runs/signoff.csv)
eco-6,hold_FF_ps,4.914,sign-off record: rtf_top_eco hold_slack_ns (runs/signoff.csv)
eco-6,hold_SS_ps,19.0,"Barmouth-RTF, section Release 1.5 against release 1.4: top hold at FF / SS, sign-off"
eco-6,clock_skew_ps,43.3,"Barmouth-RTF, section Release 1.5 against release 1.4: top clock skew, sign-off"
eco-6,drop_VDD_pct,1.693,"Barmouth-RTF, section Release 1.5 against release 1.4: top drop VDD / VSS at the virus power"
eco-6,drop_VSS_pct,1.648,"Barmouth-RTF, section Release 1.5 against release 1.4: top drop VDD / VSS at the virus power"
eco-6,drop_sum_VDD_pct,2.518,"Barmouth-RTF, section Release 1.5 against release 1.4: both levels at 1.25 times, VDD / VSS"
eco-6,drop_sum_VSS_pct,2.387,"Barmouth-RTF, section Release 1.5 against release 1.4: both levels at 1.25 times, VDD / VSS"
eco-6,power_mw,351.969,sign-off record: rtf_top_eco power_mw (runs/signoff.csv)
eco-6,own_power_mw,18.30,"Barmouth-RTF, section Release 1.5 against release 1.4: top's own virus power"
eco-6,cell_area_um2,4391.89,sign-off record: rtf_top_eco cell_area_um2 (runs/signoff.csv)
eco-6,cells,28172,"sign-off report.json of run eco-6, figure placed_cells, equal to the targets check's count of cells without fill, decap and taps"
eco-6,slvt_pct,2.2,"release 1.5's targets check report (make signoff at commit b906d8d): rtf_top SLVT share"
eco-6,hold_cells,3071,"Barmouth-RTF, section Release 1.5 against release 1.4: hold cells, top"
eco-6,repair_buffers,4834,"Barmouth-RTF, section Release 1.5 against release 1.4: top repair buffers"
eco-6,placed_instances,31914,"release 1.5's targets check report (make signoff at commit b906d8d): rtf_top placed instances"
eco-6,spare_cells,608,"Barmouth-RTF specification, section Clusters and reach: 38 clusters of 684 cells, less one TIELO and one TIEHI a cluster"
eco-6,tie_cells,76,"Barmouth-RTF specification, section Clusters and reach: one TIELO and one TIEHI in each of 38 clusters"
eco-6,spare_area_pct,1.86,"Barmouth-RTF specification, section Clusters and reach: share of own cell area, top"
eco-6,spare_reach_um,27.1,"Barmouth-RTF specification, section Clusters and reach: worst flop, top (flops only)"
eco-6,flat_flow_setup_SS_ps,39.5,"Barmouth-RTF, section Release 1.5 against release 1.4: flat setup at SS, flow's"
eco-6,flat_signoff_setup_SS_ps,34.2,"Barmouth-RTF, section Release 1.5 against release 1.4: flat setup at SS, sign-off's"
eco-6,flat_flow_hold_FF_ps,10.0,"Barmouth-RTF, section Release 1.5 against release 1.4: flat hold at FF, flow's"
eco-6,flat_signoff_hold_FF_ps,7.2,"Barmouth-RTF, section Release 1.5 against release 1.4: flat hold at FF, sign-off's"
eco-6,flat_flow_hold_SS_ps,22.9,"Barmouth-RTF, section Release 1.5 against release 1.4: flat hold at SS, flow's"
eco-6,flat_signoff_hold_SS_ps,24.0,"Barmouth-RTF, section Release 1.5 against release 1.4: flat hold at SS, sign-off's"
eco-6,flat_flow_clk_core_spread_SS_ps,45.5,"Barmouth-RTF, section Release 1.5 against release 1.4: flat clk_core spread at SS, flow's, spare flops left out"
eco-6,flat_signoff_clk_core_spread_SS_ps,42.6,"Barmouth-RTF, section Release 1.5 against release 1.4: flat clk_core spread at SS, sign-off's, spare flops left out"
eco-6,design_slvt_pct,2.5,"Barmouth-RTF, section Targets and results: SLVT share (whole design)"
eco-6,design_placed_instances,240330,"Barmouth-RTF, section Targets and results: placed instances"
