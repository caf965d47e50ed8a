// Flop FIFO with the head word always on the output. Both pointers are held
// one-hot in flops. The read pointer has COPIES replicas that each select
// one part of the word, so the head is an AND-OR of the words under short
// select nets. Empty and full are flops too, and a pop needs no compare.

module dcr_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int COPIES = 1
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
  localparam int PART = (WIDTH + COPIES - 1) / COPIES;

  logic [DEPTH-1:0][WIDTH-1:0]  words;
  logic [DEPTH-1:0]             write_select;
  logic [COPIES-1:0][DEPTH-1:0] read_select;
  logic [AW:0]                  count;
  logic [AW:0]                  count_pushed;
  logic [AW:0]                  count_next;
  logic                         empty_q;
  logic                         full_q;

  // pop comes late, from a ready input, so it only picks between results
  assign count_pushed = count + {{AW{1'b0}}, push};
  assign count_next = pop ? count_pushed - 1'b1 : count_pushed;

  // pointers and flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      count <= '0;
      empty_q <= 1'b1;
      full_q <= 1'b0;
      for (int c = 0; c < COPIES; c++) begin
        read_select[c] <= DEPTH'(1);
      end
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        for (int c = 0; c < COPIES; c++) begin
          read_select[c] <= {read_select[c][DEPTH-2:0], read_select[c][DEPTH-1]};
        end
      end
      count <= count_next;
      empty_q <= pop ? (count_pushed == (AW+1)'(1)) : (count_pushed == '0);
      full_q <= pop ? (count_pushed == (AW+1)'(DEPTH + 1)) : (count_pushed == (AW+1)'(DEPTH));
    end
  end

  // storage
  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (push && write_select[k]) begin
        words[k] <= push_data;
      end
    end
  end

  // head word
  always_comb begin
    head = '0;
    for (int b = 0; b < WIDTH; b++) begin
      for (int k = 0; k < DEPTH; k++) begin
        head[b] = head[b] | (read_select[b / PART][k] & words[k][b]);
      end
    end
  end

  assign empty = empty_q;
  assign full = full_q;

  push_when_full : assert property (@(posedge clk) disable iff (!rst_n) !(push && full && !pop));
  pop_when_empty : assert property (@(posedge clk) disable iff (!rst_n) !(pop && empty));
  one_read_select : assert property (@(posedge clk) disable iff (!rst_n) $onehot(read_select[0]));
  one_write_select : assert property (@(posedge clk) disable iff (!rst_n) $onehot(write_select));

endmodule
