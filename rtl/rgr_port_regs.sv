// Port registers
module rgr_port_regs
  import rgr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // register bus
  input  logic                 rg_valid,
  input  logic                 rg_we,
  input  logic [3:0]           rg_addr,
  input  logic [31:0]          rg_wdata,
  output logic                 rg_ack,
  output logic [31:0]          rg_rdata,

  // status
  input  logic [PSN_BITS-1:0]  expected_psn,
  input  logic [7:0]           fetch_ahead,
  input  logic [15:0]          fetch_latency,

  // counted events
  input  logic                 count_get,
  input  logic                 count_duplicate,
  input  logic                 count_dup_drop,
  input  logic [2:0]           count_replay,
  input  logic                 count_refetch,
  input  logic                 count_nak,
  input  logic                 count_drop,

  // configuration
  output logic [7:0]           ack_count,
  output logic [15:0]          ack_timer
);

  localparam logic [3:0] CONFIG = 4'h0;
  localparam logic [3:0] EXPECTED = 4'h1;
  localparam logic [3:0] GETS = 4'h2;
  localparam logic [3:0] DUPLICATES = 4'h3;
  localparam logic [3:0] DUP_DROPS = 4'h4;
  localparam logic [3:0] REPLAYS = 4'h5;
  localparam logic [3:0] REFETCHES = 4'h6;
  localparam logic [3:0] NAKS = 4'h7;
  localparam logic [3:0] DROPS = 4'h8;
  localparam logic [3:0] FETCH_AHEAD = 4'h9;

  logic [31:0]  gets;
  logic [31:0]  duplicates;
  logic [31:0]  dup_drops;
  logic [31:0]  replays;
  logic [31:0]  refetches;
  logic [31:0]  naks;
  logic [31:0]  drops;
  logic [31:0]  read_value;

  // Write CONFIG
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_count <= 8'h08;
      ack_timer <= 16'h0040;
    end else if (rg_valid & rg_we & (rg_addr == CONFIG)) begin
      ack_count <= rg_wdata[7:0];
      ack_timer <= rg_wdata[23:8];
    end
  end

  // Count events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gets <= '0;
      duplicates <= '0;
      dup_drops <= '0;
      replays <= '0;
      refetches <= '0;
      naks <= '0;
      drops <= '0;
    end else begin
      gets <= gets + {31'd0, count_get};
      duplicates <= duplicates + {31'd0, count_duplicate};
      dup_drops <= dup_drops + {31'd0, count_dup_drop};
      replays <= replays + {29'd0, count_replay};
      refetches <= refetches + {31'd0, count_refetch};
      naks <= naks + {31'd0, count_nak};
      drops <= drops + {31'd0, count_drop};
    end
  end

  // Answer one port cycle after the request
  always_comb begin
    case (rg_addr)
      CONFIG: read_value = {8'd0, ack_timer, ack_count};
      EXPECTED: read_value = {8'd0, expected_psn};
      GETS: read_value = gets;
      DUPLICATES: read_value = duplicates;
      DUP_DROPS: read_value = dup_drops;
      REPLAYS: read_value = replays;
      REFETCHES: read_value = refetches;
      NAKS: read_value = naks;
      DROPS: read_value = drops;
      FETCH_AHEAD: read_value = {8'd0, fetch_latency, fetch_ahead};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rg_ack <= 1'b0;
    end else begin
      rg_ack <= rg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rg_valid) begin
      rg_rdata <= rg_we ? '0 : read_value;
    end
  end

endmodule
