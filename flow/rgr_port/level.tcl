# Port partition

set top_module rgr_port
set hard_partitions {}
