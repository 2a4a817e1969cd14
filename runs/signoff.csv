name,figure,value
isere_bam,bench_latency_cycles,8
isere_bam,bench_throughput,1
isere_bam,cell_area_um2,584708
isere_bam,core_area_um2,2.92159e+06
isere_bam,die_area_um2,4.25188e+06
isere_bam,excepted_endpoints,7426
isere_bam,exceptions,32
isere_bam,hold_slack_ns,0.119722
isere_bam,max_delays_ns,123.333
isere_bam,period_ns,13.3333
isere_bam,power_mw,122.122
isere_bam,setup_slack_ns,0.924707
isere_bam,synth_cells,32481
isere_bam,timed_endpoints,89316
isere_bam,wire_length_um,3.20112e+06
isere_bam-eco,bench_latency_cycles,8
isere_bam-eco,bench_throughput,1
isere_bam-eco,cell_area_um2,584708
isere_bam-eco,core_area_um2,2.92159e+06
isere_bam-eco,die_area_um2,4.25188e+06
isere_bam-eco,excepted_endpoints,7428
isere_bam-eco,exceptions,32
isere_bam-eco,hold_slack_ns,0.119722
isere_bam-eco,max_delays_ns,123.333
isere_bam-eco,period_ns,13.3333
isere_bam-eco,power_mw,122.137
isere_bam-eco,setup_slack_ns,0.924845
isere_bam-eco,synth_cells,32427
isere_bam-eco,timed_endpoints,89325
isere_bam-eco,wire_length_um,3.20326e+06
