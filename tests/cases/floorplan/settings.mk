export CORE_UTILIZATION = 0.52
export DIE_ASPECT = 2.0
export KEEPOUT_HALO = 20.0
export SIGNAL_LAYERS = Metal2-Metal5
