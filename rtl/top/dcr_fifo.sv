// Flop FIFO with the head word always on the output

module dcr_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  localparam int AW = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] words;
  logic [AW:0]                 write_ptr;
  logic [AW:0]                 read_ptr;

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  // storage
  always_ff @(posedge clk) begin
    if (push) begin
      words[write_ptr[AW-1:0]] <= push_data;
    end
  end

  assign head = words[read_ptr[AW-1:0]];
  assign empty = (write_ptr == read_ptr);
  assign full = (write_ptr[AW-1:0] == read_ptr[AW-1:0]) && (write_ptr[AW] != read_ptr[AW]);

  push_when_full : assert property (@(posedge clk) disable iff (!rst_n) !(push && full && !pop));
  pop_when_empty : assert property (@(posedge clk) disable iff (!rst_n) !(pop && empty));

endmodule
