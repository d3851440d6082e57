rtl/czt_sync.sv
rtl/czt_reset_sync.sv
tb/units/ring/tb_czt_sync.sv
