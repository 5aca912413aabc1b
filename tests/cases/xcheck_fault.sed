# smu_cfg_sync.sv: cfg_valid keeps its value in reset
s/cfg_valid <= 1'b0;/cfg_valid <= cfg_valid;/
