// Link input of the slice. Pin beats are registered, job messages go to a
// one-entry job register with its own credit, and read data goes through a
// 32-beat FIFO to a dispatch register that feeds either the metadata logic or
// the converter, by the order in which the reads were issued. A read request
// is granted only when the FIFO has room reserved for all its beats and a
// request credit is held, so read data never backs up into the spine.
module dcr_link_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pin_rst_n,

  // link pins
  input  logic         in_valid,
  input  logic [1:0]   in_kind,
  input  logic         in_last,
  input  logic [255:0] in_data,
  output logic         in_credit,
  output logic         req_valid,
  output logic [39:0]  req_addr,
  output logic [3:0]   req_len,
  input  logic         req_credit,

  // job register
  output logic         job_valid,
  output logic [210:0] job_message,
  input  logic         job_take,

  // read requests from the metadata logic
  input  logic         read_valid,
  input  logic [39:0]  read_addr,
  input  logic [3:0]   read_len,
  input  logic         read_to_meta,
  output logic         read_grant,

  // dispatch
  output logic [255:0] dispatch_data,
  output logic         dispatch_error,
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic         meta_beat_valid,
  input  logic         meta_beat_ready
);

  localparam int FIFO_DEPTH = 32;

  // input registers
  logic         in_valid_q;
  logic [1:0]   in_kind_q;
  logic         in_last_q;
  logic [255:0] in_data_q;
  logic         req_credit_q;

  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      in_valid_q   <= 1'b0;
      req_credit_q <= 1'b0;
    end else begin
      in_valid_q   <= in_valid;
      req_credit_q <= req_credit;
    end
  end

  always_ff @(posedge clk) begin
    in_kind_q <= in_kind;
    in_last_q <= in_last;
    in_data_q <= in_data;
  end

  logic in_job;
  logic in_read;

  assign in_job  = in_valid_q && (in_kind_q == 2'd0);
  assign in_read = in_valid_q && (in_kind_q != 2'd0);

  // job register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      in_credit <= 1'b0;
    end else begin
      if (in_job) begin
        job_valid <= 1'b1;
      end else if (job_take) begin
        job_valid <= 1'b0;
      end
      in_credit <= job_take;
    end
  end

  // reserved bit 127 is not kept
  always_ff @(posedge clk) begin
    if (in_job) begin
      job_message <= {in_data_q[211:128], in_data_q[126:0]};
    end
  end

  // read data FIFO
  logic         fifo_push;
  logic         fifo_pop;
  logic [257:0] fifo_head;
  logic         fifo_empty;
  logic         fifo_full;

  // dispatch register
  logic dispatch_valid;
  logic dispatch_meta;
  logic dispatch_taken;
  logic dispatch_load;
  logic bypass;

  assign dispatch_taken = dispatch_meta ? meta_beat_ready : beat_ready;
  assign dispatch_load  = (!dispatch_valid || dispatch_taken) && (!fifo_empty || in_read);
  assign bypass         = fifo_empty;
  assign fifo_pop       = dispatch_load && !fifo_empty;
  assign fifo_push      = in_read && !(dispatch_load && bypass);

  dcr_slice_fifo #(
    .WIDTH         (258),
    .DEPTH         (FIFO_DEPTH),
    .HEAD_REGISTER (1'b0)
  ) u_read_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (fifo_push),
    .push_data ({in_kind_q != 2'd1, in_last_q, in_data_q}),
    .pop       (fifo_pop),
    .head      (fifo_head),
    .empty     (fifo_empty),
    .full      (fifo_full)
  );

  // route of each issued read, one entry a burst
  logic route_push;
  logic route_pop;
  logic route_meta;
  logic route_empty;
  logic route_full;
  logic load_last;

  assign load_last = bypass ? in_last_q : fifo_head[256];
  assign route_pop = dispatch_load && load_last;

  dcr_slice_fifo #(
    .WIDTH (1),
    .DEPTH (FIFO_DEPTH)
  ) u_route_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (route_push),
    .push_data (read_to_meta),
    .pop       (route_pop),
    .head      (route_meta),
    .empty     (route_empty),
    .full      (route_full)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid <= 1'b0;
      dispatch_meta  <= 1'b0;
    end else if (dispatch_load) begin
      dispatch_valid <= 1'b1;
      dispatch_meta  <= route_meta;
    end else if (dispatch_taken) begin
      dispatch_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch_load) begin
      dispatch_error <= bypass ? (in_kind_q != 2'd1) : fifo_head[257];
      dispatch_data  <= bypass ? in_data_q : fifo_head[255:0];
    end
  end

  assign beat_valid      = dispatch_valid && !dispatch_meta;
  assign meta_beat_valid = dispatch_valid && dispatch_meta;

  // Room counts every beat granted but not yet in the dispatch register, so
  // the FIFO can never overflow.
  logic [5:0] room;
  logic [2:0] req_credits;

  assign read_grant = read_valid && (room > {2'b00, read_len}) && (req_credits != 3'd0) && !route_full;
  assign route_push = read_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room        <= 6'(FIFO_DEPTH);
      req_credits <= 3'd4;
    end else begin
      room        <= room - (read_grant ? 6'(read_len) + 6'd1 : 6'd0) + (dispatch_load ? 6'd1 : 6'd0);
      req_credits <= req_credits - (read_grant ? 3'd1 : 3'd0) + (req_credit_q ? 3'd1 : 3'd0);
    end
  end

  // request registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      req_addr <= read_addr;
      req_len  <= read_len;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(in_job && job_valid && !job_take));
      assert (!(dispatch_load && route_empty));
      assert (!(fifo_push && fifo_full));
      assert (room <= 6'(FIFO_DEPTH));
      assert (req_credits <= 3'd4);
    end
  end

endmodule
