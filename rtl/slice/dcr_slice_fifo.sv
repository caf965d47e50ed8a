// Flop FIFO of the slice control. With HEAD_REGISTER set, the oldest word
// sits in a register of its own, filled straight from push_data when the
// FIFO is empty, so readers of the head see a flop and no read multiplexer.
// Full then counts the array alone, so the FIFO holds DEPTH + 1 words,
// unless HEAD_COUNTS makes it count the head too, for a queue whose depth is
// a limit.
module dcr_slice_fifo #(
  parameter int WIDTH         = 8,
  parameter int DEPTH         = 4,
  parameter bit HEAD_REGISTER = 1'b1,
  parameter bit HEAD_COUNTS   = 1'b0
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

  localparam int PW = $clog2(DEPTH);

  // storage array
  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [PW:0]                 count;
  logic [PW-1:0]               write_ptr;
  logic [PW-1:0]               read_ptr;
  logic                        array_push;
  logic                        array_pop;
  logic                        array_empty;
  logic                        array_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr   <= '0;
      read_ptr    <= '0;
      count       <= '0;
      array_empty <= 1'b1;
      array_full  <= 1'b0;
    end else begin
      if (array_push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (array_pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (array_push && !array_pop) begin
        count       <= count + 1'b1;
        array_empty <= 1'b0;
        array_full  <= (count == (PW + 1)'(DEPTH - 1));
      end else if (array_pop && !array_push) begin
        count       <= count - 1'b1;
        array_empty <= (count == (PW + 1)'(1));
        array_full  <= 1'b0;
      end
    end
  end

  // One write enable an entry, so no entry sees a mask as wide as the array
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (array_push && write_ptr == PW'(entry)) begin
        storage[entry] <= push_data;
      end
    end
  end

  if (HEAD_REGISTER) begin : g_head

    logic head_valid;
    logic head_load;

    assign head_load  = (!head_valid || pop) && (!array_empty || push);
    assign array_pop  = head_load && !array_empty;
    assign array_push = push && !(head_load && array_empty);
    assign empty      = !head_valid;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid <= 1'b0;
      end else if (head_load) begin
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (head_load) begin
        head <= array_empty ? push_data : storage[read_ptr];
      end
    end

    if (HEAD_COUNTS) begin : g_total

      logic [PW:0] total;
      logic        total_full;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          total      <= '0;
          total_full <= 1'b0;
        end else if (push && !pop) begin
          total      <= total + 1'b1;
          total_full <= (total == (PW + 1)'(DEPTH - 1));
        end else if (pop && !push) begin
          total      <= total - 1'b1;
          total_full <= 1'b0;
        end
      end

      assign full = total_full;

    end else begin : g_array_full

      assign full = array_full;

    end

  end else begin : g_array

    assign array_pop  = pop;
    assign array_push = push;
    assign empty      = array_empty;
    assign head       = storage[read_ptr];
    assign full       = array_full;

  end

  // A push into a full FIFO or a pop from an empty one is a design fault
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && full && !pop));
      assert (!(pop && empty));
    end
  end

endmodule
