# Top synthesis settings

set blackbox_modules {rgr_port}
set blackbox_parameters {WINDOW_DEPTH IW}
set abc_period 941
