rtl/bridge/bridge_top.v
rtl/bridge/core_input.v
rtl/bridge/frame_pair.v
rtl/bridge/speed_bridge.v
rtl/bridge/trace_store.v
rtl/common/async_fifo.v
rtl/common/domain_link.v
rtl/common/entry_slice.v
rtl/common/event_sync.v
rtl/common/gray_counter_sync.v
rtl/common/link_side.v
rtl/core/clf_engine.v
rtl/core/clf_reciprocal.v
rtl/core/clf_scheduler.v
rtl/core/core_top.v
rtl/core/det_merge.v
rtl/core/ground_fit.v
rtl/core/ground_place.v
rtl/core/ground_plane.v
rtl/core/pyramid.v
rtl/core/pyramid_band.v
rtl/core/pyramid_cordic.v
rtl/core/pyramid_lane.v
rtl/core/rectify.v
rtl/core/rectify_grid.v
rtl/core/scale_table.v
rtl/core/stereo_census.v
rtl/core/stereo_check.v
rtl/core/stereo_cost.v
rtl/core/stereo_match.v
rtl/core/stereo_winner.v
rtl/core/trace_merge.v
rtl/core/window_clf.v
rtl/host/host_port.v
rtl/host/reg_bus.v
rtl/host/reg_target.v
rtl/host/regs_core.v
rtl/host/regs_sdram.v
rtl/host/regs_sensor.v
rtl/host/regs_usb.v
rtl/sdram/sdram_ctrl.v
rtl/sensor/capture_phase.v
rtl/sensor/sensor_control.v
rtl/sensor/sensor_frame.v
rtl/sensor/sensor_lane.v
rtl/sensor/sensor_rx.v
rtl/top/detector_top.v
