name,figure,value
sf_slice,bench_lookup_latency_cycles,6
sf_slice,bench_lookup_rate_pct,100
sf_slice,bench_one_bank_lookup_rate_pct,56.44
