// One hop of the register ring, with its handshake into the core clock.
// The ring end parses each packet, rewrites its status byte (and the data of
// a fetch) and starts one access at a time by flipping a request toggle. The
// core end copies the held address and data as it takes the request and
// answers on an acknowledge toggle. Both ends are cleared while either reset
// is seen, and the core end waits 15 cycles after its own reset.
module xtc_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  node_id,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  output logic        acc_req,
  output logic        acc_write,
  output logic [15:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic        acc_bad,
  input  logic [31:0] acc_rdata
);

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_FETCH = 2'd3;

  localparam logic [7:0] STATUS_OK = 8'h01;
  localparam logic [7:0] STATUS_BUSY = 8'h02;
  localparam logic [7:0] STATUS_ERROR = 8'h03;
  localparam logic [7:0] STATUS_ADDRESS = 8'h04;

  typedef enum logic [1:0] {
    LAST_NONE,
    LAST_PENDING,
    LAST_ERROR,
    LAST_DONE
  } last_state_t;

  // signals crossing the clocks
  logic request_toggle;
  logic ack_toggle;
  logic request_seen;
  logic ack_seen;
  logic ring_in_reset;
  logic core_in_reset;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic held_write;
  logic [31:0] result_data;
  logic result_bad;

  xtc_sync #(.STAGES(3)) u_request_sync (
    .clk(clk),
    .clear_n(rst_n),
    .d(request_toggle),
    .q(request_seen)
  );

  xtc_sync #(.STAGES(2)) u_ring_reset_sync (
    .clk(clk),
    .clear_n(rst_n),
    .d(~ring_rst_n),
    .q(ring_in_reset)
  );

  xtc_sync #(.STAGES(3)) u_ack_sync (
    .clk(ring_clk),
    .clear_n(ring_rst_n),
    .d(ack_toggle),
    .q(ack_seen)
  );

  xtc_sync #(.STAGES(2)) u_core_reset_sync (
    .clk(ring_clk),
    .clear_n(ring_rst_n),
    .d(~rst_n),
    .q(core_in_reset)
  );

  // ring end: packet position
  logic in_packet;
  logic [2:0] position;
  logic header;
  logic at_status;

  assign header = ring_in_frame;
  assign at_status = in_packet && !ring_in_frame && (position == 3'd7);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_packet <= 1'b0;
      position <= 3'd0;
    end else if (header) begin
      in_packet <= 1'b1;
      position <= 3'd1;
    end else if (in_packet) begin
      in_packet <= (position != 3'd7);
      position <= position + 3'd1;
    end
  end

  // header decode
  logic addressed;
  logic [1:0] operation;
  logic outstanding;
  logic hit_start;
  logic hit_busy;
  logic hit_fetch;

  assign addressed = (ring_in_data[5:3] == node_id);
  assign operation = ring_in_data[7:6];
  assign outstanding = (request_toggle != ack_seen);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      hit_start <= 1'b0;
      hit_busy <= 1'b0;
      hit_fetch <= 1'b0;
    end else if (header) begin
      hit_start <= addressed && (operation == OP_WRITE || operation == OP_READ) && !outstanding;
      hit_busy <= addressed && (operation == OP_WRITE || operation == OP_READ) && outstanding;
      hit_fetch <= addressed && (operation == OP_FETCH);
    end else if (at_status) begin
      hit_start <= 1'b0;
      hit_busy <= 1'b0;
      hit_fetch <= 1'b0;
    end
  end

  // held address and data
  // Loaded only while no access is outstanding, so they stay stable from
  // the toggle flip until the core has copied them.
  logic load_held;

  assign load_held = hit_start && in_packet && !ring_in_frame && (position != 3'd7);

  always_ff @(posedge ring_clk) begin
    if (header && addressed && operation != OP_FETCH && !outstanding) begin
      held_write <= (operation == OP_WRITE);
    end
    if (load_held) begin
      {held_addr, held_wdata} <= {held_addr[7:0], held_wdata, ring_in_data};
    end
  end

  // last access
  last_state_t last_state;
  logic last_read;
  logic last_bad;
  logic start;

  assign start = hit_start && at_status && !core_in_reset;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request_toggle <= 1'b0;
      last_state <= LAST_NONE;
      last_read <= 1'b0;
      last_bad <= 1'b0;
    end else if (core_in_reset) begin
      request_toggle <= 1'b0;
      if (last_state == LAST_PENDING) begin
        last_state <= LAST_ERROR;
      end
    end else if (start) begin
      request_toggle <= !request_toggle;
      last_state <= LAST_PENDING;
      last_read <= !held_write;
    end else if (last_state == LAST_PENDING && !outstanding) begin
      last_state <= LAST_DONE;
      last_bad <= result_bad;
    end
  end

  // fetch outcome, settled at byte 2
  logic [7:0] fetch_status;
  logic fetch_replace;
  logic fetch_read_data;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      fetch_status <= STATUS_OK;
      fetch_replace <= 1'b0;
      fetch_read_data <= 1'b0;
    end else if (in_packet && !ring_in_frame && position == 3'd2) begin
      fetch_replace <= 1'b0;
      fetch_read_data <= 1'b0;
      if (core_in_reset) begin
        fetch_status <= STATUS_ERROR;
      end else begin
        case (last_state)
          LAST_NONE: begin
            fetch_status <= STATUS_OK;
            fetch_replace <= 1'b1;
          end
          LAST_PENDING: begin
            fetch_status <= STATUS_BUSY;
          end
          LAST_ERROR: begin
            fetch_status <= STATUS_ERROR;
          end
          default: begin
            fetch_status <= last_bad ? STATUS_ADDRESS : STATUS_OK;
            fetch_replace <= !last_bad;
            fetch_read_data <= !last_bad && last_read;
          end
        endcase
      end
    end
  end

  // byte rewrite
  logic [31:0] fetch_word;
  logic [7:0] fetch_byte;
  logic [7:0] next_data;

  assign fetch_word = fetch_read_data ? result_data : 32'd0;

  always_comb begin
    case (position)
      3'd3: fetch_byte = fetch_word[31:24];
      3'd4: fetch_byte = fetch_word[23:16];
      3'd5: fetch_byte = fetch_word[15:8];
      default: fetch_byte = fetch_word[7:0];
    endcase
  end

  always_comb begin
    next_data = ring_in_data;
    if (in_packet && !ring_in_frame) begin
      if (hit_fetch && fetch_replace && position >= 3'd3 && position <= 3'd6) begin
        next_data = fetch_byte;
      end
      if (position == 3'd7) begin
        if (hit_fetch) begin
          next_data = fetch_status;
        end else if (hit_start || hit_busy) begin
          if (core_in_reset) begin
            next_data = STATUS_ERROR;
          end else if (hit_busy) begin
            next_data = STATUS_BUSY;
          end else begin
            next_data = STATUS_OK;
          end
        end
      end
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_data <= 8'd0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data <= next_data;
      ring_out_frame <= ring_in_frame;
    end
  end

  // core end: settle after core reset
  // The ring end may hold its request toggle for up to four ring_clk cycles
  // after the core reset starts, so the core end ignores requests for 15
  // cycles after it ends.
  logic [3:0] settle_count;
  logic settled;

  assign settled = &settle_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 4'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  // request, access and acknowledge
  logic request_taken;
  logic busy;
  logic finishing;
  logic take;

  assign take = settled && !ring_in_reset && !busy && (request_seen != request_taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_taken <= 1'b0;
      ack_toggle <= 1'b0;
      busy <= 1'b0;
      finishing <= 1'b0;
      acc_req <= 1'b0;
    end else begin
      acc_req <= take;
      finishing <= busy && acc_done;
      if (take) begin
        busy <= 1'b1;
      end else if (finishing) begin
        busy <= 1'b0;
      end
      if (ring_in_reset) begin
        request_taken <= 1'b0;
        ack_toggle <= 1'b0;
      end else if (take) begin
        request_taken <= request_seen;
      end else if (finishing) begin
        ack_toggle <= request_taken;
      end
    end
  end

  // copies for the core
  always_ff @(posedge clk) begin
    if (take) begin
      acc_write <= held_write;
      acc_addr <= held_addr;
      acc_wdata <= held_wdata;
    end
  end

  // result, held for the ring
  always_ff @(posedge clk) begin
    if (busy && acc_done) begin
      result_bad <= acc_bad;
      if (!acc_write) begin
        result_data <= acc_rdata;
      end
    end
  end

endmodule
