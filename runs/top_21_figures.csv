# Figures of run top-21 (release 1.2) that runs/signoff.csv does not record, for release 1.3's targets check
run,figure,value,generator
top-21,hold_slack_SS_ps,20.967,signoff run signoff/rtf_top.toml: least of report.json's hold_slack_MODE_SS_ns
top-21,clock_skew_ps,48.481,signoff run signoff/rtf_top.toml: report.json's clock_skew_ns
top-21,flat_flow_setup_SS_ps,29.3,make flat-timing: least slow setup over the modes in report.txt's summary
top-21,flat_flow_hold_SS_ps,20.7,make flat-timing: least slow hold over the modes in report.txt's summary
top-21,flat_flow_hold_FF_ps,10.0,make flat-timing: least fast hold over the modes in report.txt's summary
top-21,flat_flow_clk_core_spread_SS_ps,47.5,make flat-timing: slow clk_core spread in report.txt's summary
top-21,flat_flow_clk_core_spread_FF_ps,36.7,make flat-timing: fast clk_core spread in report.txt's summary
top-21,flat_signoff_setup_SS_ps,30.6,make flat-timing-signoff: least slow setup over the modes in report.txt's summary
top-21,flat_signoff_hold_SS_ps,20.8,make flat-timing-signoff: least slow hold over the modes in report.txt's summary
top-21,flat_signoff_hold_FF_ps,5.2,make flat-timing-signoff: least fast hold over the modes in report.txt's summary
top-21,flat_signoff_clk_core_spread_SS_ps,46.5,make flat-timing-signoff: slow clk_core spread in report.txt's summary
top-21,flat_signoff_clk_core_spread_FF_ps,48.4,make flat-timing-signoff: fast clk_core spread in report.txt's summary
