name,figure,value
isere_bam,bench_latency_cycles,8
isere_bam,bench_throughput,1
isere_bam,cell_area_um2,592508
isere_bam,core_area_um2,2.92159e+06
isere_bam,die_area_um2,4.25188e+06
isere_bam,excepted_endpoints,7262
isere_bam,exceptions,32
isere_bam,hold_slack_ns,0.11864
isere_bam,max_delays_ns,134.444
isere_bam,period_ns,13.3333
isere_bam,power_mw,98.6974
isere_bam,setup_slack_ns,1.38536
isere_bam,synth_cells,33769
isere_bam,timed_endpoints,89219
isere_bam,wire_length_um,3.23829e+06
isere_bam_90,bench_latency_cycles,8
isere_bam_90,bench_throughput,1
isere_bam_90,cell_area_um2,592508
isere_bam_90,core_area_um2,2.92159e+06
isere_bam_90,die_area_um2,4.25188e+06
isere_bam_90,excepted_endpoints,7262
isere_bam_90,exceptions,32
isere_bam_90,hold_slack_ns,0.11864
isere_bam_90,max_delays_ns,121.111
isere_bam_90,period_ns,11.1111
isere_bam_90,power_mw,116.934
isere_bam_90,setup_slack_ns,0.397374
isere_bam_90,synth_cells,33769
isere_bam_90,timed_endpoints,89219
isere_bam_90,wire_length_um,3.23829e+06
