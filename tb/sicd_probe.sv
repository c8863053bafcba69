// Coverage probe inside sicd_tb.dut, built only into the random campaign's bench
module sicd_probe;

  localparam int STATES  = 11;
  localparam int CLIENTS = 5;

  string state_name [0:STATES-1] = '{"IDLE", "SEARCH", "TAGS", "RUN", "CLOSE", "REESTIMATE", "SUB_SCAN", "SUB_WAIT",
                                     "ABORT", "DRAIN", "STATUS"};
  string client_name [0:CLIENTS-1] = '{"writer", "correlator", "despreader", "reestimation", "subtraction"};

  int unsigned reset_hits [0:STATES-1];
  int unsigned state_cycles [0:STATES-1];
  int unsigned meetings [0:CLIENTS-1][0:CLIENTS-1];
  int unsigned buffer_wait = 0;
  bit          reset_before = 1'b0;
  int          last_reset_state = -1;

  // Where each state began and how long it lasted in the recorded pass, in
  // edges from the pass's first beat, to place a reset in a chosen state
  localparam int ENTRIES = 64;
  int unsigned entry_edge [0:STATES-1][0:ENTRIES-1];
  int unsigned entry_length [0:STATES-1][0:ENTRIES-1];
  int          entries [0:STATES-1];
  bit          recording = 1'b0;
  int          previous_state = -1;
  int unsigned origin = 0;

  // State aimed at, its visit and the attempts so far
  int aimed_state = -1;
  int aimed_visit = 0;
  int aim_attempts = 0;

  task automatic record_start(input int unsigned start);
    for (int s = 0; s < STATES; s++)
      entries[s] = 0;
    origin = start;
    previous_state = -1;
    recording = 1'b1;
  endtask

  task automatic record_stop();
    recording = 1'b0;
  endtask

  // A state drawn evenly from those the pass visited, one of its visits, and
  // an edge inside it. The result is the edge before which the state holds.
  function automatic int pick(input int unsigned draw_one, input int unsigned draw_two, input int unsigned draw_three);
    int visited [0:STATES-1];
    int count;
    int state;
    int visit;

    count = 0;
    for (int s = 0; s < STATES; s++)
      if (entries[s] > 0)
        visited[count++] = s;
    if (count == 0)
      return -1;
    state = visited[draw_one % count];
    visit = int'(draw_two % (entries[state] > ENTRIES ? ENTRIES : entries[state]));
    aimed_state = state;
    aimed_visit = visit;
    aim_attempts = 0;
    return aim_at(draw_three);
  endfunction

  function automatic int aim_at(input int unsigned draw);
    aim_attempts++;
    $display("probe: reset aimed at state %s, visit %0d of %0d, edges %0d to %0d of the pass", state_name[aimed_state],
             aimed_visit, entries[aimed_state], entry_edge[aimed_state][aimed_visit],
             entry_edge[aimed_state][aimed_visit] + entry_length[aimed_state][aimed_visit] - 1);
    return int'(entry_edge[aimed_state][aimed_visit] + draw % entry_length[aimed_state][aimed_visit]);
  endfunction

  function automatic bit aim_missed();
    return aimed_state >= 0 && last_reset_state != aimed_state;
  endfunction

  // The next visit of the aimed state, or -1 when the pass has no more
  function automatic int aim_next(input int unsigned draw);
    if (aimed_visit + 1 >= (entries[aimed_state] > ENTRIES ? ENTRIES : entries[aimed_state]))
      return -1;
    aimed_visit++;
    return aim_at(draw);
  endfunction

  task automatic aim_report();
    $display("AIM %s %s %0d", state_name[aimed_state], last_reset_state >= 0 ? state_name[last_reset_state] : "none",
             aim_attempts);
  endtask

  // banks each client asks for in this cycle
  logic [7:0] bank_need [0:CLIENTS-1];

  always @* begin
    bank_need[0] = (sicd_tb.dut.u_arb.wr_req === 1'b1) ? sicd_tb.dut.u_arb.wr_bank : 8'd0;
    bank_need[1] = (sicd_tb.dut.u_arb.corr_req === 1'b1) ? sicd_tb.dut.u_arb.corr_bank : 8'd0;
    bank_need[2] = (sicd_tb.dut.u_arb.desp_req === 1'b1) ? sicd_tb.dut.u_arb.desp_bank : 8'd0;
    bank_need[3] = (sicd_tb.dut.u_arb.reest_req === 1'b1) ? sicd_tb.dut.u_arb.reest_bank : 8'd0;
    bank_need[4] = ((sicd_tb.dut.u_arb.sub_rd_req === 1'b1) ? sicd_tb.dut.u_arb.sub_rd_bank : 8'd0) |
                   ((sicd_tb.dut.u_arb.sub_wr_req === 1'b1) ? sicd_tb.dut.u_arb.sub_wr_bank : 8'd0);
  end

  // The state that a reset meets is the one held before the first edge at
  // which the sequencer's own reset is high.
  always @(posedge sicd_tb.clk) begin
    int state;

    state = int'(sicd_tb.dut.u_seq.state);
    if (sicd_tb.dut.rst_ctrl === 1'b1 && !reset_before && !$isunknown(sicd_tb.dut.u_seq.state) && state < STATES) begin
      reset_hits[state]++;
      last_reset_state = state;
      $display("probe: reset meets the sequencer in state %s at edge %0d, %0d edges into the pass", state_name[state],
               sicd_tb.cycle + 1, sicd_tb.cycle + 1 - sicd_tb.pass_start_edge);
    end
    reset_before = sicd_tb.dut.rst_ctrl === 1'b1;

    if (recording && sicd_tb.dut.rst_ctrl === 1'b0 && !$isunknown(sicd_tb.dut.u_seq.state) && state < STATES) begin
      if (state != previous_state) begin
        if (entries[state] < ENTRIES) begin
          entry_edge[state][entries[state]] = sicd_tb.cycle + 1 - origin;
          entry_length[state][entries[state]] = 1;
        end
        entries[state]++;
      end else if (entries[state] <= ENTRIES) begin
        entry_length[state][entries[state] - 1]++;
      end
      previous_state = state;
    end

    if (sicd_tb.dut.rst_ctrl === 1'b0) begin
      if (!$isunknown(sicd_tb.dut.u_seq.state) && state < STATES)
        state_cycles[state]++;
      for (int a = 0; a < CLIENTS; a++)
        for (int b = a + 1; b < CLIENTS; b++)
          if ((bank_need[a] & bank_need[b]) != 8'd0)
            meetings[a][b]++;
      // A despread that is due and waits for a free soft-buffer half
      if (state == 3 && sicd_tb.dut.u_seq.overrun === 1'b0 && sicd_tb.dut.u_seq.desp_active === 1'b0 &&
          sicd_tb.dut.u_seq.desp_next !== sicd_tb.dut.u_seq.tag_count &&
          sicd_tb.dut.u_seq.half_free[sicd_tb.dut.u_seq.next_half] === 1'b0)
        buffer_wait++;
    end
  end

  task automatic report();
    for (int s = 0; s < STATES; s++)
      $display("COVER reset_state_%s %0d", state_name[s], reset_hits[s]);
    for (int s = 0; s < STATES; s++)
      $display("COVER state_%s %0d", state_name[s], state_cycles[s]);
    for (int a = 0; a < CLIENTS; a++)
      for (int b = a + 1; b < CLIENTS; b++)
        $display("COVER arb_%s_%s %0d", client_name[a], client_name[b], meetings[a][b]);
    $display("COVER soft_buffer_full %0d", buffer_wait);
  endtask

endmodule
