// AXI4 subordinate for the spine unit bench: fixed read latency, in-order
// responses, data patterns checked on every write beat
import dcr_top_unit_pkg::*;

module dcr_top_unit_memory #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awlock,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic         awvalid,
  output logic         awready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arlock,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic         arvalid,
  output logic         arready,
  output logic [3:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  typedef struct {
    logic [3:0]  id;
    logic [39:0] addr;
    int          len;
    longint      due;
    bit          error;
  } burst_t;

  burst_t      reads[$];
  burst_t      writes[$];
  burst_t      responses[$];
  longint      cycle;
  int          read_beat;
  int          write_beat;
  bit          write_error;
  bit          wvalid_seen;
  int          aw_presented;
  int          w_started;
  bit          aw_pending;

  logic [3:0]  last_awid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads.delete();
      writes.delete();
      responses.delete();
      read_beat = 0;
      write_beat = 0;
      write_error = 0;
      wvalid_seen = 0;
      aw_presented = 0;
      w_started = 0;
      aw_pending = 0;
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      bvalid <= 1'b0;
    end else begin
      cycle++;

      // AW presented no later than the first W beat of its burst
      if (awvalid && !aw_pending) begin
        aw_presented++;
        aw_pending = 1;
      end
      if (wvalid && !wvalid_seen && write_beat == 0) begin
        w_started++;
        wvalid_seen = 1;
        if (w_started > aw_presented) begin
          fail($sformatf("port %0d: W burst before its AW", PORT));
        end
      end

      // address channels
      if (arvalid && arready) begin
        ar_count[PORT]++;
        if (arid != 4'(2 * PORT) && arid != 4'(2 * PORT + 1)) begin
          fail($sformatf("port %0d: ARID %0d", PORT, arid));
        end
        if (arsize != 3'd5 || arburst != 2'b01 || arcache != 4'b0011 || arprot != 3'd0 || arlock) begin
          fail($sformatf("port %0d: AR attributes", PORT));
        end
        reads.push_back('{arid, araddr, int'(arlen), cycle + longint'(read_latency), 0});
      end
      if (awvalid && awready) begin
        aw_count[PORT]++;
        if (awid != last_awid) begin
          aw_switches[PORT]++;
        end
        last_awid = awid;
        aw_pending = 0;
        if (awid != 4'(2 * PORT) && awid != 4'(2 * PORT + 1)) begin
          fail($sformatf("port %0d: AWID %0d", PORT, awid));
        end
        if (awsize != 3'd5 || awburst != 2'b01 || awcache != 4'b0011 || awprot != 3'd0 || awlock || awlen > 8'd7) begin
          fail($sformatf("port %0d: AW attributes", PORT));
        end
        writes.push_back('{awid, awaddr, int'(awlen), 0, 0});
      end

      // write data against the oldest burst
      if (wvalid && wready) begin
        burst_t w;
        logic [39:0] beat_addr;
        w = writes[0];
        beat_addr = w.addr + 40'(32 * write_beat);
        w_count[PORT]++;
        if (first_w[PORT] < 0) begin
          first_w[PORT] = cycle;
        end
        last_w[PORT] = cycle;
        if (wdata != write_pattern(beat_addr) || wstrb != strobe_pattern(beat_addr)) begin
          fail($sformatf("port %0d: W beat %0d of burst at %h wrong", PORT, write_beat, w.addr));
        end
        if (wlast != (write_beat == w.len)) begin
          fail($sformatf("port %0d: WLAST wrong in burst at %h", PORT, w.addr));
        end
        if (in_error(longint'(beat_addr))) begin
          write_error = 1;
        end
        wvalid_seen = 0;
        if (wlast) begin
          w.due = cycle + 3;
          w.error = write_error;
          responses.push_back(w);
          void'(writes.pop_front());
          write_beat = 0;
          write_error = 0;
        end else begin
          write_beat++;
        end
      end

      // read data, in order
      if (rvalid && rready) begin
        if (read_beat == reads[0].len) begin
          void'(reads.pop_front());
          read_beat = 0;
        end else begin
          read_beat++;
        end
      end
      if (rvalid && !rready) begin
        fail($sformatf("port %0d: RREADY low", PORT));
      end
      if (reads.size() != 0 && reads[0].due <= cycle) begin
        logic [39:0] beat_addr;
        beat_addr = reads[0].addr + 40'(32 * read_beat);
        rvalid <= 1'b1;
        rid <= reads[0].id;
        rdata <= read_pattern(beat_addr);
        rresp <= in_error(longint'(beat_addr)) ? 2'b10 : 2'b00;
        rlast <= (read_beat == reads[0].len);
      end else begin
        rvalid <= 1'b0;
      end

      // write responses
      if (bvalid && bready) begin
        void'(responses.pop_front());
      end
      if (bvalid && !bready) begin
        fail($sformatf("port %0d: BREADY low", PORT));
      end
      if (responses.size() != 0 && responses[0].due <= cycle) begin
        bvalid <= 1'b1;
        bid <= responses[0].id;
        bresp <= responses[0].error ? 2'b10 : 2'b00;
      end else begin
        bvalid <= 1'b0;
      end

      // readies; W waits for its AW
      arready <= stall_mode ? 1'($urandom_range(0, 1)) : 1'b1;
      awready <= stall_mode ? 1'($urandom_range(0, 1)) : 1'b1;
      wready <= (stall_mode ? 1'($urandom_range(0, 2) != 0) : 1'b1) && (writes.size() != 0);
    end
  end

  initial begin
    cycle = 0;
  end

endmodule
