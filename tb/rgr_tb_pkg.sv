// Testbench types and line contents
package rgr_tb_pkg;

  // per-port traffic settings, per mille or percent where named
  typedef struct packed {
    int offer;
    int budget;
    int spacing;
    int idle_pct;
    int dup_recent_pm;
    int dup_old_pm;
    int dup_oldest_pm;
    int dup_pair_pm;
    int dup_echo_pm;
    int new_dup_pm;
    int gap_pm;
    int outside_pm;
    int malformed_pm;
    int salt_dups;
    int rsp_low_pct;
    int rsp_hold;
    int midline_pct;
    int ack_low_pct;
    int ack_hold;
    int ack_timer_check;
    int echo_all;
    int offer_phase;
    int offer_period;
    int extra_serial;
    int pair_sweep;
    int lost_serial;
    int pick_psn;
  } port_knobs_t;

  // per-port model state seen by the sequence
  typedef struct packed {
    int expected;
    int next_rsp;
    int phase;
    int beats;
    int lines;
    int gets;
    int dups;
    int dup_drops;
    int replays;
    int buffer_replays;
    int drops;
    int naks;
    int last_ack;
    int records;
    int nak_pending;
    int errors;
    int held;
    int offered;
    int header_busy;
    int sweep_left;
    int aged;
  } port_status_t;

  // fabric settings
  typedef struct packed {
    int in_order;
    int lat_min;
    int lat_max;
    int ready_low_pct;
    int hold_ports;
    int junk_idle;
    int stale_guard;
    int lat_step;
  } fabric_knobs_t;

  typedef struct packed {
    int requests;
    int outstanding;
    int stale_outstanding;
    int stale_after;
    int stale_during;
    int index_bits;
    int epoch;
    int epochs_seen;
    int lat_seen_min;
    int lat_seen_max;
    int evictions;
    int errors;
  } fabric_status_t;

  // a fetch seen by the fabric, and the line that its slot held before
  typedef struct packed {
    bit fetch;
    bit refetch;
    int port;
    int psn;
    int phase;
    int cycle;
    bit evict;
    int evict_port;
    int evict_psn;
    int evict_phase;
  } line_event_t;

  // get header opcode and classes
  localparam logic [7:0] GET_OPCODE = 8'h0C;
  localparam int KIND_NEW = 0;
  localparam int KIND_DUP = 1;
  localparam int KIND_GAP = 2;
  localparam int KIND_OUTSIDE = 3;
  localparam int KIND_MALFORMED = 4;

  // Line address fields: salt marks an address that must never be fetched,
  // phase changes at every reset of the port so that stale lines differ.
  function automatic logic [40:0] line_address(int port, int phase, int psn, int salt);
    logic [5:0] salt_bits;
    logic [7:0] phase_bits;
    logic [2:0] port_bits;
    logic [23:0] psn_bits;
    salt_bits = salt[5:0];
    phase_bits = phase[7:0];
    port_bits = port[2:0];
    psn_bits = psn[23:0];
    return {salt_bits, phase_bits, port_bits, psn_bits};
  endfunction

  function automatic int address_salt(logic [40:0] address);
    return int'(address[40:35]);
  endfunction

  function automatic int address_phase(logic [40:0] address);
    return int'(address[34:27]);
  endfunction

  function automatic int address_port(logic [40:0] address);
    return int'(address[26:24]);
  endfunction

  function automatic int address_psn(logic [40:0] address);
    return int'(address[23:0]);
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = x ^ (x >> 30);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 27);
    x = x * 64'h94D0_49BB_1331_11EB;
    x = x ^ (x >> 31);
    return x;
  endfunction

  // Each 64-bit word holds its index, the address and a hash, so a wrong
  // word, a wrong line or a stale line is told apart in the report.
  function automatic logic [1023:0] line_data(logic [40:0] address);
    logic [1023:0] data;
    logic [63:0] hash;
    for (int word = 0; word < 16; word++) begin
      hash = mix64({19'd0, address, word[3:0]});
      data[64*word +: 64] = {word[3:0], address, hash[18:0]};
    end
    return data;
  endfunction

  function automatic string describe_word(logic [63:0] word);
    logic [40:0] address;
    address = word[59:19];
    return $sformatf("word %0d of line port %0d phase %0d psn %0d salt %0d", word[63:60],
                     address_port(address), address_phase(address), address_psn(address),
                     address_salt(address));
  endfunction

endpackage
