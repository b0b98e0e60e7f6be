// Slice sequence register access

  int sequence_mismatches = 0;
  string sequence_report = "";

  function automatic void expect_sequence(string name, int seen, int expected);
    sequence_report = {sequence_report, $sformatf(" %s=%0d", name, seen)};
    if (seen != expected) begin
      sequence_mismatches++;
      fail($sformatf("%s is %0d, expected %0d", name, seen, expected));
    end
  endfunction

`define SEQUENCE_REGISTER(path, kind) \
    expected = sequence_value(kind, frames, luma, last_lines); \
    if (write) path = expected; \
    else expect_sequence(`"path`", int'(path), expected);

  // Write or check the sequence registers of a slice drained after a number of frames
  task automatic visit_sequence_registers(bit write, int frames, int luma, int last_lines);
    int expected;

    // Unpacker
    `SEQUENCE_REGISTER(dut.u_input.u_unpacker.frame_id_q, FRAME_PARITY)
    `SEQUENCE_REGISTER(dut.u_input.u_unpacker.header_seq_q, FRAME_COUNT)
    `SEQUENCE_REGISTER(dut.u_input.u_unpacker.header_dbk_base_q, LUMA_BEFORE)
    `SEQUENCE_REGISTER(dut.u_input.u_unpacker.header_chroma_base_q, CHROMA_BEFORE)
    `SEQUENCE_REGISTER(dut.u_input.u_unpacker.header_dbk_slot_q, LUMA_BEFORE_SLOT)
    `SEQUENCE_REGISTER(dut.u_input.u_unpacker.header_chroma_slot_q, CHROMA_BEFORE_SLOT)
    `SEQUENCE_REGISTER(dut.u_input.u_unpacker.next_dbk_base_q, LUMA)
    `SEQUENCE_REGISTER(dut.u_input.u_unpacker.next_chroma_base_q, CHROMA)
    `SEQUENCE_REGISTER(dut.u_input.u_unpacker.next_dbk_slot_q, LUMA_SLOT)
    `SEQUENCE_REGISTER(dut.u_input.u_unpacker.chroma_seq_q, CHROMA)
    `SEQUENCE_REGISTER(dut.u_input.u_unpacker.chroma_seq_mod_q, CHROMA_SLOT)
    `SEQUENCE_REGISTER(dut.u_input.u_unpacker.chroma_slot_q, CHROMA_SLOT)
    `SEQUENCE_REGISTER(dut.u_input.u_unpacker.chroma_written_q, CHROMA)

    // Deblocking filter
    `SEQUENCE_REGISTER(dut.u_input.u_filter.frame_id_q, FRAME_PARITY)
    `SEQUENCE_REGISTER(dut.u_input.u_filter.seq_q, LUMA)
    `SEQUENCE_REGISTER(dut.u_input.u_filter.seq_mod_q, LUMA_SLOT)
    `SEQUENCE_REGISTER(dut.u_input.u_filter.seq_slot_q, LUMA_SLOT)
    `SEQUENCE_REGISTER(dut.u_input.u_filter.dbk_written_q, LUMA)

    // Line timing
    `SEQUENCE_REGISTER(dut.u_output.u_timing.seen_seq_q, FRAME_COUNT)
    `SEQUENCE_REGISTER(dut.u_output.u_timing.dbk_seq_base_q, LUMA_BEFORE)
    `SEQUENCE_REGISTER(dut.u_output.u_timing.chroma_seq_base_q, CHROMA_BEFORE)
    `SEQUENCE_REGISTER(dut.u_output.u_timing.dbk_slot_q, LUMA_BEFORE_SLOT)
    `SEQUENCE_REGISTER(dut.u_output.u_timing.chroma_slot_q, CHROMA_BEFORE_SLOT)
    `SEQUENCE_REGISTER(dut.u_output.u_timing.dbk_written_q, LUMA)
    `SEQUENCE_REGISTER(dut.u_output.u_timing.chroma_written_q, CHROMA)
    `SEQUENCE_REGISTER(dut.u_output.u_timing.dbk_target_q, LUMA)
    `SEQUENCE_REGISTER(dut.u_output.u_timing.chroma_target_q, CHROMA)
    `SEQUENCE_REGISTER(dut.u_output.u_timing.dbk_released, LUMA)
    `SEQUENCE_REGISTER(dut.u_output.u_timing.chroma_released, CHROMA)

    // Line plan
    `SEQUENCE_REGISTER(dut.u_output.u_timing.u_plan.s2_chroma_target_q, CHROMA)
    `SEQUENCE_REGISTER(dut.u_output.u_timing.u_plan.s3_chroma_target_q, CHROMA)
    `SEQUENCE_REGISTER(dut.u_output.u_timing.u_plan.s3_dbk_target_q, LUMA)
    `SEQUENCE_REGISTER(dut.u_output.u_timing.u_plan.chroma_target, CHROMA)
    `SEQUENCE_REGISTER(dut.u_output.u_timing.u_plan.dbk_target, LUMA)
  endtask

`undef SEQUENCE_REGISTER

  // Check the sequence registers and that nothing is under way
  task automatic check_drained(string where, int frames, int luma, int last_lines);
    int mismatches = sequence_mismatches;
    sequence_report = "";
    visit_sequence_registers(1'b0, frames, luma, last_lines);
    expect_sequence("unpacker expect_header_q", int'(dut.u_input.u_unpacker.expect_header_q), 1);
    expect_sequence("filter active_q", int'(dut.u_input.u_filter.active_q), 0);
    expect_sequence("timing busy_q", int'(dut.u_output.u_timing.busy_q), 0);
    expect_sequence("timing frame_underflow_q", int'(dut.u_output.u_timing.frame_underflow_q), 0);
    $display("%s: drained after %0d frames, %0d deblocked and %0d chroma lines, last frame %0d lines, %0d registers wrong",
             where, frames, luma, luma / 2, last_lines, sequence_mismatches - mismatches);
    $display("  registers:%s", sequence_report);
  endtask
