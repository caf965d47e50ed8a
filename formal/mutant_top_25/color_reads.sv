// Color metadata words that the mutant's extra writes change, against the
// publisher's reads that use them
module color_reads (
  input logic       clk,
  input logic       rst_n,
  input logic       color_write,
  input logic [7:0] color_write_address,
  input logic       color_read,
  input logic [7:0] color_read_address,
  input logic [7:0] read_written,
  input logic [2:0] read_word
);

  // One word of the SRAM, at any address: pick is left undriven, so the
  // proof takes it as free, and its value in the first cycle is kept.
  logic       first = 1'b1;
  logic [7:0] pick;
  logic [7:0] kept;
  logic [7:0] watched;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (first) begin
      kept <= pick;
    end
  end

  assign watched = first ? pick : kept;

  // With the write enable held high, every read also writes the tracker's
  // data register into the word it reads. The word then may differ from the
  // design's until the tracker writes it again.
  logic differs = 1'b0;

  always_ff @(posedge clk) begin
    if (color_write && color_write_address == watched) begin
      differs <= 1'b0;
    end else if (color_read && color_read_address == watched) begin
      differs <= 1'b1;
    end
  end

  // A word that goes into a burst is read before it has been overwritten.
  always @(posedge clk) begin
    if (rst_n) begin
      used_read : assert (!(color_read && !color_write && color_read_address == watched
                            && read_written[read_word] && differs));
    end
  end

endmodule

bind dcr_metadata color_reads u_color_reads (
  .clk                 (clk),
  .rst_n               (rst_n),
  .color_write         (color_write),
  .color_write_address (color_write_address),
  .color_read          (color_read),
  .color_read_address  (color_read_address),
  .read_written        (u_publish.written),
  .read_word           (u_publish.word[2:0])
);
