// Dealer (dcr_dealer) with mutant 17 applied: running_q reads 1 in done_match

module dcr_dealer_mutant_17 (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rst_n_sync,

  // head of the queue and its checks
  input  logic                check_done,
  input  logic                fault,
  input  logic [15:0]         tag,
  input  logic [23:0]         first_tile,
  input  logic [23:0]         last_tile,
  input  logic [31:0]         tile,
  input  logic [34:0]         dmeta,
  input  logic [33:0]         cmeta,
  input  logic [23:0]         clear,
  input  logic [3:0][17:0]    first_group,
  input  logic [3:0][17:0]    last_group,
  input  logic [3:0]          empty,
  output logic                pop,

  // job messages and done events per slice
  input  logic [3:0]          links_ready,
  output logic [3:0]          job_valid,
  output logic [3:0][255:0]   job_data,
  input  logic [3:0]          job_ready,
  input  logic [3:0]          job_credit_return,
  input  logic [3:0]          status_done,
  input  logic [3:0]          status_done_seq,
  input  logic [3:0]          status_error,
  output logic [3:0]          need_clock,

  // completion port
  output logic                bar_done_valid,
  input  logic                bar_done_ready,
  output logic [15:0]         bar_done_tag,
  output logic                bar_done_error,

  // status
  output logic                running,
  output logic [31:0]         done_count,
  output logic [31:0]         error_count
);

  logic       running_q;
  logic       finish_q;
  logic       error_q;
  logic       sequence_q;
  logic [3:0] pending_q;
  logic [3:0] seen_q;
  logic [3:0] credit_q;
  logic [3:0] send;
  logic [3:0] done_match;
  logic       start;
  logic       post;
  logic       done_valid_q;
  logic [15:0] done_tag_q;
  logic       done_error_q;
  logic       taken;
  logic [31:0] done_count_q;
  logic [31:0] error_count_q;

  // A barrier starts once its checks are in, and posts its completion when
  // either its checks failed or all four slices are done.
  assign start = check_done && !running_q && !finish_q && !fault;
  assign send = pending_q & credit_q & job_ready & links_ready;
  assign post = finish_q && !done_valid_q;
  assign pop = post;
  assign taken = done_valid_q && bar_done_ready;

  for (genvar s = 0; s < 4; s++) begin : g_match
    assign done_match[s] = status_done[s] && (status_done_seq[s] == sequence_q) && 1'b1 && !seen_q[s] && !pending_q[s];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      finish_q <= 1'b0;
      error_q <= 1'b0;
      sequence_q <= 1'b0;
      pending_q <= 4'd0;
      seen_q <= 4'd0;
      credit_q <= 4'hf;
    end else begin
      credit_q <= (credit_q & ~send) | job_credit_return;
      if (start) begin
        running_q <= 1'b1;
        error_q <= 1'b0;
        pending_q <= 4'hf;
        seen_q <= 4'd0;
      end else begin
        pending_q <= pending_q & ~send;
        seen_q <= seen_q | done_match;
        error_q <= error_q || |(done_match & status_error);
      end
      if (check_done && !running_q && !finish_q && fault) begin
        finish_q <= 1'b1;
        error_q <= 1'b1;
      end else if (running_q && ((seen_q | done_match) == 4'hf)) begin
        running_q <= 1'b0;
        finish_q <= 1'b1;
      end else if (post) begin
        finish_q <= 1'b0;
        sequence_q <= !sequence_q;
      end
    end
  end

  // completion register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid_q <= 1'b0;
    end else if (post) begin
      done_valid_q <= 1'b1;
    end else if (taken) begin
      done_valid_q <= 1'b0;
    end
  end

  // Tag and error are reset too, so no port shows an unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_tag_q <= '0;
      done_error_q <= 1'b0;
    end else if (post) begin
      done_tag_q <= tag;
      done_error_q <= error_q;
    end
  end

  assign bar_done_valid = done_valid_q && rst_n_sync;
  assign bar_done_tag = done_tag_q;
  assign bar_done_error = done_error_q;

  // Counters, cleared by rst_n and left to wrap. They count one cycle after
  // the handshake, from flops, because bar_done_ready arrives late and must
  // not reach the counters' clock gates. Each keeps a flop that tells when
  // its low half is all ones, so the high half needs no carry chain through
  // the low one.
  logic done_step;
  logic error_step;
  logic done_low_full_q;
  logic error_low_full_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_step <= 1'b0;
      error_step <= 1'b0;
    end else begin
      done_step <= taken;
      error_step <= taken && done_error_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_count_q <= 32'd0;
      error_count_q <= 32'd0;
      done_low_full_q <= 1'b0;
      error_low_full_q <= 1'b0;
    end else begin
      if (done_step) begin
        done_count_q[15:0] <= done_count_q[15:0] + 16'd1;
        done_low_full_q <= (done_count_q[15:0] == 16'hFFFE);
      end
      if (done_step && done_low_full_q) begin
        done_count_q[31:16] <= done_count_q[31:16] + 16'd1;
      end
      if (error_step) begin
        error_count_q[15:0] <= error_count_q[15:0] + 16'd1;
        error_low_full_q <= (error_count_q[15:0] == 16'hFFFE);
      end
      if (error_step && error_low_full_q) begin
        error_count_q[31:16] <= error_count_q[31:16] + 16'd1;
      end
    end
  end

  assign running = running_q;
  assign done_count = done_count_q;
  assign error_count = error_count_q;

  low_full_flags : assert property (@(posedge clk) disable iff (!rst_n) (done_low_full_q == (done_count_q[15:0] == 16'hFFFF)) && (error_low_full_q == (error_count_q[15:0] == 16'hFFFF)));

  // job messages
  for (genvar s = 0; s < 4; s++) begin : g_job
    assign job_valid[s] = pending_q[s] && credit_q[s] && links_ready[s];
    assign job_data[s] = {44'd0, last_group[s], first_group[s], last_tile, first_tile, 1'b0, empty[s], sequence_q, clear, cmeta, dmeta, tile};
  end

  // a slice keeps its clock from its job message to its done event
  assign need_clock = pending_q | (running_q ? ~seen_q : 4'd0) | ~credit_q;

endmodule
