// Port link receiver
module rgr_port_link_rx
  import rgr_pkg::*;
#(
  parameter int WINDOW_DEPTH = 256,
  localparam int IW = $clog2(WINDOW_DEPTH),
  // Six beats here and the two held in the response register make the eight link credits
  localparam int BEATS = LINK_CREDITS - 2,
  localparam int PAIRS = BEATS / 2
) (
  input  logic                    clk_half,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // link beats
  input  logic                    ld_valid,
  input  logic [LINK_BITS-1:0]    ld_data,
  input  logic [IW-1:0]           ld_index,

  // read side on clk_port
  output logic [3:0]              written_beats,
  input  logic [PAIRS-1:0]        read_pair,
  output logic [2*LINK_BITS-1:0]  pair_data,
  output logic [IW-1:0]           pair_index
);

  // Set once the reset has acted; the checks below judge nothing before it.
  // Only the checks read it, so synthesis removes it with them.
  logic reset_seen;

  logic [2:0]            write_position;
  logic [2:0]            last_position;
  logic [BEATS-1:0]      write_select;
  logic [LINK_BITS-1:0]  beat_data [BEATS];
  logic [IW-1:0]         line_index [PAIRS];

  // Count beats and step the write position
  always_ff @(posedge clk_half) begin
    if (!rst_n) begin
      written_beats <= '0;
      write_position <= '0;
    end else if (ld_valid) begin
      written_beats <= written_beats + 1'b1;
      write_position <= (write_position == 3'(BEATS - 1)) ? '0 : write_position + 1'b1;
    end
  end

  // Write each beat through its own clock gate
  assign write_select = {{(BEATS-1){1'b0}}, ld_valid & rst_n} << write_position;

  for (genvar beat = 0; beat < BEATS; beat++) begin : g_beat
    logic                  beat_clk;
    logic [LINK_BITS-1:0]  stored_data;

    rgr_clock_gate u_beat_gate (
      .clk(clk_half),
      .enable(write_select[beat]),
      .test_enable(scan_en),
      .gated_clk(beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      stored_data <= ld_data;
    end

    assign beat_data[beat] = stored_data;

    // Keep the line's index with the first beat of each pair
    if (beat % 2 == 0) begin : g_index
      logic [IW-1:0] stored_index;

      always_ff @(posedge beat_clk) begin
        stored_index <= ld_index;
      end

      assign line_index[beat / 2] = stored_index;
    end
  end

  // Read one pair per port cycle; the pair pointer is one-hot
  always_comb begin
    pair_data = '0;
    pair_index = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_data = pair_data | ({beat_data[2*pair+1], beat_data[2*pair]} & {(2*LINK_BITS){read_pair[pair]}});
      pair_index = pair_index | (line_index[pair] & {IW{read_pair[pair]}});
    end
  end

  // Beats of one line arrive in a row with one index
  assign last_position = (write_position == '0) ? 3'(BEATS - 1) : write_position - 1'b1;

  line_beats: assert property (@(posedge clk_half) disable iff (!reset_seen || !rst_n) !ld_valid || (written_beats[1:0] == 2'd0) || (ld_index == line_index[last_position / 2]));

  // Every flop, the reset's own register too, starts from an unknown value, so the
  // checks wait until the reset has been active once
  initial reset_seen = 1'b0;
  always @(posedge clk_half) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end
endmodule
