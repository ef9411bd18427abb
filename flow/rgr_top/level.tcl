# Top

set top_module rgr_top
set hard_partitions {rgr_port}
