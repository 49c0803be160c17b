rtl/common/kudu_pkg.sv
rtl/common/kudu_clock_gate.sv
rtl/common/kudu_clock_mux.sv
rtl/common/kudu_reset_sync.sv
rtl/common/kudu_sram_256x64.sv
rtl/common/kudu_sync.sv
rtl/port/kudu_budget_table.sv
rtl/port/kudu_credit_counter.sv
rtl/port/kudu_deadline_unit.sv
rtl/port/kudu_intake_fifo.sv
rtl/port/kudu_intake_reset.sv
rtl/port/kudu_port.sv
rtl/port/kudu_port_config.sv
rtl/port/kudu_send_arbiter.sv
rtl/port/kudu_stage_fifo.sv
rtl/top/kudu_axi_regfile.sv
rtl/top/kudu_bucket_state.sv
rtl/top/kudu_calendar.sv
rtl/top/kudu_config_bridge.sv
rtl/top/kudu_crosspoint.sv
rtl/top/kudu_dequeue_select.sv
rtl/top/kudu_edf.sv
rtl/top/kudu_gate_control.sv
rtl/top/kudu_merge_arbiter.sv
rtl/top/kudu_output_slice.sv
rtl/top/kudu_pacer.sv
rtl/top/kudu_release_buffer.sv
rtl/top/kudu_reset_pipe.sv
rtl/top/kudu_slice_config.sv
rtl/top/kudu_time_pipe.sv
tb/models/AO22x2_ASAP7_75t_R.v
tb/models/ICGx4_ASAP7_75t_R.v
tb/models/INVx2_ASAP7_75t_R.v
tb/models/fakeram_256x64.v
model/kudu_model.sv
tb/kudu_tb.sv
