// Link stages between the spine's core logic and one slice, on that slice's
// gated clock. Every direction passes through STAGES registers (the first
// beside the core, the last beside the slice's pins) and flows under credits,
// so nothing here stalls. Job messages and read data share the input link:
// read data always goes first and a job waits in the dealer. The busy output
// keeps the slice's root gate open while any stage holds something.

module dcr_link #(
  parameter int STAGES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  // core side, toward the slice
  input  logic         gate_open,
  input  logic         job_valid,
  input  logic [255:0] job_data,
  output logic         job_ready,
  input  logic         read_valid,
  input  logic         read_error,
  input  logic         read_last,
  input  logic [255:0] read_data,
  input  logic         req_credit_return,
  input  logic         out_credit_return,
  input  logic         response_valid,
  input  logic         response_error,

  // core side, from the slice
  output logic         job_credit,
  output logic         req_valid,
  output logic [39:0]  req_addr,
  output logic [3:0]   req_len,
  output logic         out_valid,
  output logic         out_first,
  output logic         out_last,
  output logic [39:0]  out_addr,
  output logic [3:0]   out_len,
  output logic [31:0]  out_strb,
  output logic [255:0] out_data,
  output logic         status_busy,
  output logic         status_done,
  output logic         status_done_seq,
  output logic         status_error,
  output logic         busy,

  // slice pins
  output logic         slice_in_valid,
  output logic [1:0]   slice_in_kind,
  output logic         slice_in_last,
  output logic [255:0] slice_in_data,
  input  logic         slice_in_credit,
  input  logic         slice_req_valid,
  input  logic [39:0]  slice_req_addr,
  input  logic [3:0]   slice_req_len,
  output logic         slice_req_credit,
  input  logic         slice_out_valid,
  input  logic         slice_out_first,
  input  logic         slice_out_last,
  input  logic [39:0]  slice_out_addr,
  input  logic [3:0]   slice_out_len,
  input  logic [31:0]  slice_out_strb,
  input  logic [255:0] slice_out_data,
  output logic         slice_out_credit,
  output logic         slice_rsp_valid,
  output logic         slice_rsp_error,
  input  logic         slice_st_busy,
  input  logic         slice_st_done,
  input  logic         slice_st_done_seq,
  input  logic         slice_st_error
);

  logic         in_valid;
  logic [258:0] in_beat;
  logic         in_busy;
  logic         down_busy;
  logic         up_busy;
  logic         req_busy;
  logic         out_busy;
  logic         done_busy;

  // input beat: read data first, else a job message
  assign job_ready = gate_open && !read_valid;
  assign in_valid = read_valid || (job_valid && job_ready);

  always_comb begin
    if (read_valid) begin
      in_beat = {read_error ? 2'd2 : 2'd1, read_last, read_data};
    end else begin
      in_beat = {2'd0, 1'b1, job_data};
    end
  end

  dcr_pipe #(.WIDTH(259), .STAGES(STAGES)) u_in (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_data   (in_beat),
    .out_valid (slice_in_valid),
    .out_data  ({slice_in_kind, slice_in_last, slice_in_data}),
    .busy      (in_busy)
  );

  // credits and write responses toward the slice
  dcr_delay #(.WIDTH(4), .STAGES(STAGES)) u_down (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_bits  ({req_credit_return, out_credit_return, response_valid, response_valid && response_error}),
    .out_bits ({slice_req_credit, slice_out_credit, slice_rsp_valid, slice_rsp_error}),
    .busy     (down_busy)
  );

  // read requests
  dcr_pipe #(.WIDTH(44), .STAGES(STAGES)) u_req (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (slice_req_valid),
    .in_data   ({slice_req_addr, slice_req_len}),
    .out_valid (req_valid),
    .out_data  ({req_addr, req_len}),
    .busy      (req_busy)
  );

  // write beats
  dcr_pipe #(.WIDTH(334), .STAGES(STAGES)) u_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (slice_out_valid),
    .in_data   ({slice_out_first, slice_out_last, slice_out_addr, slice_out_len, slice_out_strb, slice_out_data}),
    .out_valid (out_valid),
    .out_data  ({out_first, out_last, out_addr, out_len, out_strb, out_data}),
    .busy      (out_busy)
  );

  // done events
  dcr_pipe #(.WIDTH(2), .STAGES(STAGES)) u_done (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (slice_st_done),
    .in_data   ({slice_st_done_seq, slice_st_error}),
    .out_valid (status_done),
    .out_data  ({status_done_seq, status_error}),
    .busy      (done_busy)
  );

  // job credit and busy level
  dcr_delay #(.WIDTH(2), .STAGES(STAGES)) u_up (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_bits  ({slice_in_credit, slice_st_busy}),
    .out_bits ({job_credit, status_busy}),
    .busy     (up_busy)
  );

  assign busy = in_busy || down_busy || req_busy || out_busy || done_busy || up_busy;

endmodule
