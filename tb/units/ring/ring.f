rtl/czt_sync.sv
rtl/czt_reset_sync.sv
rtl/czt_ring_crossing.sv
rtl/czt_ring_radar_port.sv
rtl/czt_ring_node.sv
tb/units/ring/tb_czt_ring_node.sv
