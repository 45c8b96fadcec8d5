// ============================================================================
// load_enables_control.sv    load probes of the control units' register groups
// ============================================================================

// Each probe counts the edges of the unit's own clock on which the group's
// always_ff blocks assign its registers, a write of the same value included.
// Asynchronous resets are not counted. A group whose registers are assigned
// on every edge is probed with a constant load.

// ============================================================================
// Tracker
// ============================================================================

// entry_time, entry_length, entry_class, entry_beam, entry_slot and
// entry_frame, both elements
bind tracker load_counter #(.GROUP("entry")) probe_entry (
  .clk  (clk),
  .load (push || read_stage[2])
);

// search_*, search_first, open_target, fe_end_target and pattern_beam
bind tracker load_counter #(.GROUP("search")) probe_search (
  .clk  (clk),
  .load (predict)
);

bind tracker load_counter #(.GROUP("pattern")) probe_pattern (
  .clk  (clk),
  .load (pattern_low_valid || pattern_high_valid)
);

// loop_detected, loop_rebase, loop_error, payload_end and miss_count
bind tracker load_counter #(.GROUP("peak")) probe_peak (
  .clk  (clk),
  .load (peak_done)
);

// rho, phi_term, phi and round_term
bind tracker load_counter #(.GROUP("loop")) probe_loop (
  .clk  (clk),
  .load (loop_step[0] || loop_step[2] || (loop_step[1] && (loop_detected || loop_rebase)))
);

// threshold, kp_shift, ki_shift, miss_limit, tolerance and viol_mask
bind tracker load_counter #(.GROUP("config")) probe_config (
  .clk  (clk),
  .load (load_pending && !load_taken)
);

// ============================================================================
// Comparator
// ============================================================================

bind comparator load_counter #(.GROUP("wait")) probe_wait (
  .clk  (clk),
  .load (result_valid || payload_in)
);

// detected, rebased, expected, beam, slot, frame, error, deviation, energy
// and payload
bind comparator load_counter #(.GROUP("record")) probe_record (
  .clk  (clk),
  .load (go)
);

// measured, the violation bits, power_next, log_go, write_bank and
// write_record
bind comparator load_counter #(.GROUP("checks")) probe_checks (
  .clk  (clk),
  .load (proc_valid && step == 3'd2)
);

// ============================================================================
// SRAM arbiter
// ============================================================================

bind sram_arbiter load_counter #(.GROUP("request_data")) probe_request_data (
  .clk  (clk),
  .load (register_access || read_stage[1])
);

bind sram_arbiter load_counter #(.GROUP("pattern_word")) probe_pattern_word (
  .clk  (clk),
  .load (pattern_return)
);

bind sram_arbiter load_counter #(.GROUP("power_word")) probe_power_word (
  .clk  (clk),
  .load (power_return)
);

bind sram_arbiter load_counter #(.GROUP("timing_word")) probe_timing_word (
  .clk  (clk),
  .load (timing_return)
);

// ============================================================================
// Peak search
// ============================================================================

bind peak_search load_counter #(.GROUP("candidate")) probe_candidate (
  .clk  (clk),
  .load (1'b1)
);

bind peak_search load_counter #(.GROUP("best")) probe_best (
  .clk  (clk),
  .load (cand_wins)
);

// found_mag, peak_index, found_energy and peak_total
bind peak_search load_counter #(.GROUP("found")) probe_found (
  .clk  (clk),
  .load (cand_last)
);

// ============================================================================
// Register-port bridge, clk_smp end
// ============================================================================

bind cfg_bridge_smp load_counter #(.GROUP("held")) probe_held (
  .clk  (clk_track),
  .load (req_done)
);

bind cfg_bridge_smp load_counter #(.GROUP("report")) probe_report (
  .clk  (clk_smp),
  .load (report_send)
);

// ============================================================================
// Dwell log bookkeeping
// ============================================================================

// fill_bank, fill_count, handover_bank and handover_count
bind log_control load_counter #(.GROUP("fill")) probe_fill (
  .clk  (clk_smp),
  .load (hand_over || record_written)
);

bind log_control load_counter #(.GROUP("drops")) probe_drops (
  .clk  (clk_smp),
  .load (1'b1)
);

// ============================================================================
// Gate control and sequencer
// ============================================================================

bind gate_control load_counter #(.GROUP("plan_a_word")) probe_plan_a_word (
  .clk  (clk),
  .load (read_a)
);

bind gate_control load_counter #(.GROUP("plan_b_word")) probe_plan_b_word (
  .clk  (clk),
  .load (read_b)
);

// fetch_slot, offset and frame_count
bind gate_control load_counter #(.GROUP("slot")) probe_slot (
  .clk  (clk),
  .load (start || take || fold)
);

bind gate_control load_counter #(.GROUP("origin")) probe_origin (
  .clk  (clk),
  .load (start || sync_event || (fold && !take))
);

bind gate_control load_counter #(.GROUP("lead")) probe_lead (
  .clk  (clk),
  .load (fetch)
);

// ============================================================================
// Record stream
// ============================================================================

// current_bank, current_count, next_bank and next_count
bind record_stream load_counter #(.GROUP("queue")) probe_queue (
  .clk  (clk_reader),
  .load ((bank_done && next_valid) || handover_event)
);

bind record_stream load_counter #(.GROUP("address")) probe_address (
  .clk  (clk_reader),
  .load (start_read || issuing)
);

// read_data_a and read_data_b
bind record_stream load_counter #(.GROUP("read_data")) probe_read_data (
  .clk  (clk_reader),
  .load (1'b1)
);

bind record_stream load_counter #(.GROUP("buffer")) probe_buffer (
  .clk  (clk_reader),
  .load (data_ready || transfer)
);

// ============================================================================
// Register port
// ============================================================================

// held_we, held_addr and held_wdata
bind register_port load_counter #(.GROUP("held")) probe_held (
  .clk  (clk_port),
  .load (accept)
);

bind register_port load_counter #(.GROUP("held_pair")) probe_held_pair (
  .clk  (clk_port),
  .load (even_done)
);

// threshold and loop_fields
bind register_port load_counter #(.GROUP("settings")) probe_settings (
  .clk  (clk_port),
  .load (1'b1)
);

// image_threshold, image_loop_fields, image_restore and image_plan
bind register_port load_counter #(.GROUP("image")) probe_image (
  .clk  (clk_port),
  .load (config_send || restore_send)
);

// cfg_ack and cfg_rdata
bind register_port load_counter #(.GROUP("response")) probe_response (
  .clk  (clk_port),
  .load (access_done || (cfg_ack && !request_q))
);
