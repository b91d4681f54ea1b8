// ============================================================================
// pbs_ring_node.sv
// Register ring node and core handshake
// ============================================================================

module pbs_ring_node
  import pbs_pkg::*;
(
  input  logic        clk_ring,
  input  logic        ring_rst,
  input  logic        clk_core,
  input  logic        ring_rst_core,

  // Ring
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,

  // Core access
  output logic        cfg_req,
  output logic        cfg_write,
  output logic [15:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata,
  input  logic        cfg_err
);

  localparam logic [2:0] NODE_IDLE    = 3'd0;
  localparam logic [2:0] NODE_RECEIVE = 3'd1;
  localparam logic [2:0] NODE_WAIT    = 3'd2;
  localparam logic [2:0] NODE_REQUEST = 3'd3;
  localparam logic [2:0] NODE_SEND    = 3'd4;

  // ==========================================================================
  // Ring side
  // ==========================================================================

  logic [2:0]  state;
  logic [1:0]  in_word;
  logic        in_forward;
  logic [1:0]  send_word;

  logic [3:0]  frame_opcode;
  logic        frame_write;
  logic [15:0] frame_addr;
  logic [31:0] frame_data;
  logic        frame_error;

  logic        request;
  logic        ack_sync;

  logic        word0;
  logic        done_bit;
  logic [3:0]  hop;
  logic        addressed;
  logic        opcode_known;
  logic [15:0] forward_word;
  logic [15:0] reply_word;

  assign word0        = ring_in_valid && (in_word == 2'd0);
  assign done_bit     = ring_in_data[7];
  assign hop          = ring_in_data[11:8];
  assign addressed    = !done_bit && (hop == 4'd0);
  assign forward_word = done_bit ? ring_in_data : {ring_in_data[15:12], hop - 4'd1, ring_in_data[7:0]};
  assign opcode_known = (frame_opcode == OP_WRITE) || (frame_opcode == OP_READ);

  always_comb begin
    case (send_word)
      2'd0:    reply_word = {frame_opcode, 4'd0, 1'b1, frame_error, 6'd0};
      2'd1:    reply_word = frame_addr;
      2'd2:    reply_word = frame_data[31:16];
      default: reply_word = frame_data[15:0];
    endcase
  end

  // Word position within a frame
  always_ff @(posedge clk_ring) begin
    if (ring_rst)
      in_word <= '0;
    else if (ring_in_valid)
      in_word <= in_word + 2'd1;
    else
      in_word <= '0;
  end

  // Forwarding is decided on word 0 and holds for the rest of the frame. A
  // frame that arrives while the node holds one is dropped.
  always_ff @(posedge clk_ring) begin
    if (ring_rst)
      in_forward <= 1'b0;
    else if (word0)
      in_forward <= (state == NODE_IDLE) && !addressed;
    else if (!ring_in_valid)
      in_forward <= 1'b0;
  end

  // Ring output
  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else if (state == NODE_SEND) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= reply_word;
    end else if (word0) begin
      ring_out_valid <= (state == NODE_IDLE) && !addressed;
      ring_out_data  <= forward_word;
    end else begin
      ring_out_valid <= ring_in_valid && in_forward;
      ring_out_data  <= ring_in_data;
    end
  end

  // Held frame
  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      state        <= NODE_IDLE;
      send_word    <= '0;
      request      <= 1'b0;
      frame_opcode <= '0;
      frame_write  <= 1'b0;
      frame_addr   <= '0;
      frame_data   <= '0;
      frame_error  <= 1'b0;
    end else begin
      case (state)
        NODE_IDLE: begin
          if (word0 && addressed) begin
            frame_opcode <= ring_in_data[15:12];
            frame_write  <= ring_in_data[15:12] == OP_WRITE;
            frame_error  <= 1'b0;
            state        <= NODE_RECEIVE;
          end
        end

        NODE_RECEIVE: begin
          if (!ring_in_valid) begin
            state <= NODE_IDLE;
          end else begin
            case (in_word)
              2'd1:    frame_addr        <= ring_in_data;
              2'd2:    frame_data[31:16] <= ring_in_data;
              default: frame_data[15:0]  <= ring_in_data;
            endcase
            if (in_word == 2'd3) begin
              if (opcode_known) begin
                state <= NODE_WAIT;
              end else begin
                frame_error <= 1'b1;
                send_word   <= '0;
                state       <= NODE_SEND;
              end
            end
          end
        end

        // A new request waits until the acknowledge of the previous one,
        // possibly from before a ring reset, has fallen.
        NODE_WAIT: begin
          if (!ack_sync) begin
            request <= 1'b1;
            state   <= NODE_REQUEST;
          end
        end

        NODE_REQUEST: begin
          if (ack_sync) begin
            request     <= 1'b0;
            frame_error <= cfg_err;
            if (frame_opcode == OP_READ)
              frame_data <= cfg_rdata;
            send_word <= '0;
            state     <= NODE_SEND;
          end
        end

        NODE_SEND: begin
          send_word <= send_word + 2'd1;
          if (send_word == 2'd3)
            state <= NODE_IDLE;
        end

        default: state <= NODE_IDLE;
      endcase
    end
  end

  pbs_sync_bit u_ack_sync (
    .clk (clk_ring),
    .rst (ring_rst),
    .d   (cfg_ack),
    .q   (ack_sync)
  );

  // ==========================================================================
  // Core side
  // ==========================================================================

  // Address, data and direction come straight from the held frame. They are
  // stable from before the request rises until after the acknowledge is seen.
  // The synchronizer keeps the request through a core reset, so the core can
  // tell a waiting access from an acknowledged one when it leaves reset.
  pbs_sync_bit u_req_sync (
    .clk (clk_core),
    .rst (ring_rst_core),
    .d   (request),
    .q   (cfg_req)
  );

  assign cfg_write = frame_write;
  assign cfg_addr  = frame_addr;
  assign cfg_wdata = frame_data;

endmodule
