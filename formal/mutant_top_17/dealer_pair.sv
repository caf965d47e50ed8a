// Design and mutant 17 dealers side by side on the same inputs
module dealer_pair (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_n_sync,
  input  logic              check_done,
  input  logic              fault,
  input  logic [15:0]       tag,
  input  logic [23:0]       first_tile,
  input  logic [23:0]       last_tile,
  input  logic [31:0]       tile,
  input  logic [34:0]       dmeta,
  input  logic [33:0]       cmeta,
  input  logic [23:0]       clear,
  input  logic [3:0][17:0]  first_group,
  input  logic [3:0][17:0]  last_group,
  input  logic [3:0]        empty,
  input  logic [3:0]        links_ready,
  input  logic [3:0]        job_ready,
  input  logic [3:0]        job_credit_return,
  input  logic [3:0]        status_done,
  input  logic [3:0]        status_done_seq,
  input  logic [3:0]        status_error,
  input  logic              bar_done_ready
);

  logic              design_pop;
  logic [3:0]        design_job_valid;
  logic [3:0][255:0] design_job_data;
  logic [3:0]        design_need_clock;
  logic              design_bar_done_valid;
  logic [15:0]       design_bar_done_tag;
  logic              design_bar_done_error;
  logic              design_running;
  logic [31:0]       design_done_count;
  logic [31:0]       design_error_count;

  logic              mutant_pop;
  logic [3:0]        mutant_job_valid;
  logic [3:0][255:0] mutant_job_data;
  logic [3:0]        mutant_need_clock;
  logic              mutant_bar_done_valid;
  logic [15:0]       mutant_bar_done_tag;
  logic              mutant_bar_done_error;
  logic              mutant_running;
  logic [31:0]       mutant_done_count;
  logic [31:0]       mutant_error_count;

  dcr_dealer u_design (
    .clk               (clk),
    .rst_n             (rst_n),
    .rst_n_sync        (rst_n_sync),
    .check_done        (check_done),
    .fault             (fault),
    .tag               (tag),
    .first_tile        (first_tile),
    .last_tile         (last_tile),
    .tile              (tile),
    .dmeta             (dmeta),
    .cmeta             (cmeta),
    .clear             (clear),
    .first_group       (first_group),
    .last_group        (last_group),
    .empty             (empty),
    .pop               (design_pop),
    .links_ready       (links_ready),
    .job_valid         (design_job_valid),
    .job_data          (design_job_data),
    .job_ready         (job_ready),
    .job_credit_return (job_credit_return),
    .status_done       (status_done),
    .status_done_seq   (status_done_seq),
    .status_error      (status_error),
    .need_clock        (design_need_clock),
    .bar_done_valid    (design_bar_done_valid),
    .bar_done_ready    (bar_done_ready),
    .bar_done_tag      (design_bar_done_tag),
    .bar_done_error    (design_bar_done_error),
    .running           (design_running),
    .done_count        (design_done_count),
    .error_count       (design_error_count)
  );

  // The skew task gives the mutant inverted slice errors, so the comparison
  // is seen to catch a difference.
  logic [3:0] mutant_status_error;

`ifdef ERROR_SKEW
  assign mutant_status_error = ~status_error;
`else
  assign mutant_status_error = status_error;
`endif

  dcr_dealer_mutant_17 u_mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .rst_n_sync        (rst_n_sync),
    .check_done        (check_done),
    .fault             (fault),
    .tag               (tag),
    .first_tile        (first_tile),
    .last_tile         (last_tile),
    .tile              (tile),
    .dmeta             (dmeta),
    .cmeta             (cmeta),
    .clear             (clear),
    .first_group       (first_group),
    .last_group        (last_group),
    .empty             (empty),
    .pop               (mutant_pop),
    .links_ready       (links_ready),
    .job_valid         (mutant_job_valid),
    .job_data          (mutant_job_data),
    .job_ready         (job_ready),
    .job_credit_return (job_credit_return),
    .status_done       (status_done),
    .status_done_seq   (status_done_seq),
    .status_error      (mutant_status_error),
    .need_clock        (mutant_need_clock),
    .bar_done_valid    (mutant_bar_done_valid),
    .bar_done_ready    (bar_done_ready),
    .bar_done_tag      (mutant_bar_done_tag),
    .bar_done_error    (mutant_bar_done_error),
    .running           (mutant_running),
    .done_count        (mutant_done_count),
    .error_count       (mutant_error_count)
  );

  // start in reset
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always @(*) begin
    if (first) begin
      assume (!rst_n);
    end
  end

  // open jobs per slice, from the design's own job handshakes
  logic [3:0] job_taken;
  logic [3:0] open_q;
  logic [3:0] open_sequence_q;

  assign job_taken = design_job_valid & job_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 4'd0;
    end else begin
      open_q <= (open_q & ~status_done) | job_taken;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_open
    always_ff @(posedge clk) begin
      if (job_taken[s]) begin
        open_sequence_q[s] <= design_job_data[s][125];
      end
    end
  end

  // A done arrives only for an open job and carries its sequence bit. The
  // free task drops this rule, so a done may come at any time with any bit.
`ifndef FREE_DONE
  for (genvar s = 0; s < 4; s++) begin : g_protocol
    always @(*) begin
      if (rst_n && status_done[s]) begin
        assume (open_q[s] && status_done_seq[s] == open_sequence_q[s]);
      end
    end
  end
`endif

  // outputs, from the first cycle after the first reset
  always @(*) begin
    if (!first) begin
      pop_equal : assert (mutant_pop == design_pop);
      job_valid_equal : assert (mutant_job_valid == design_job_valid);
      job_data_equal : assert (mutant_job_data == design_job_data);
      need_clock_equal : assert (mutant_need_clock == design_need_clock);
      bar_done_valid_equal : assert (mutant_bar_done_valid == design_bar_done_valid);
      bar_done_tag_equal : assert (mutant_bar_done_tag == design_bar_done_tag);
      bar_done_error_equal : assert (mutant_bar_done_error == design_bar_done_error);
      running_equal : assert (mutant_running == design_running);
      done_count_equal : assert (mutant_done_count == design_done_count);
      error_count_equal : assert (mutant_error_count == design_error_count);
    end
  end

  // lemma and the invariants that make it inductive
`ifdef LEMMA
  for (genvar s = 0; s < 4; s++) begin : g_lemma
    always @(*) begin
      if (rst_n) begin
        match_running : assert (!(status_done[s] && status_done_seq[s] == u_design.sequence_q && !u_design.seen_q[s] && !u_design.pending_q[s]) || u_design.running_q);
        open_job : assert (!open_q[s] || (u_design.running_q && !u_design.pending_q[s] && !u_design.seen_q[s] && open_sequence_q[s] == u_design.sequence_q));
        job_once : assert (!job_taken[s] || !open_q[s]);
      end
    end
  end

  always @(*) begin
    if (!first) begin
      running_finish : assert (!(u_design.running_q && u_design.finish_q));
      pending_running : assert (u_design.pending_q == 4'd0 || u_design.running_q);
      seen_sent : assert ((u_design.seen_q & u_design.pending_q) == 4'd0);
      control_equal : assert ({u_mutant.running_q, u_mutant.finish_q, u_mutant.error_q, u_mutant.sequence_q, u_mutant.pending_q, u_mutant.seen_q, u_mutant.credit_q} == {u_design.running_q, u_design.finish_q, u_design.error_q, u_design.sequence_q, u_design.pending_q, u_design.seen_q, u_design.credit_q});
      completion_equal : assert ({u_mutant.done_valid_q, u_mutant.done_tag_q, u_mutant.done_error_q} == {u_design.done_valid_q, u_design.done_tag_q, u_design.done_error_q});
      counter_equal : assert ({u_mutant.done_step, u_mutant.error_step, u_mutant.done_low_full_q, u_mutant.error_low_full_q, u_mutant.done_count_q, u_mutant.error_count_q} == {u_design.done_step, u_design.error_step, u_design.done_low_full_q, u_design.error_low_full_q, u_design.done_count_q, u_design.error_count_q});
    end
  end
`endif

  // reachable under the protocol
`ifdef REACH
  always @(*) begin
    if (rst_n) begin
      barrier_clean : cover (design_bar_done_valid && !design_bar_done_error);
      slice_error : cover (u_design.running_q && u_design.error_q);
      two_barriers : cover (design_done_count == 32'd2);
    end
  end
`endif

endmodule
