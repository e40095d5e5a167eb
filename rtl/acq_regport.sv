// Register port pins on clk_reg and the request side of the crossing to clk_smp.
module acq_regport (
  input  logic        clk,
  input  logic        rst,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        xreq,
  output logic        held_we,
  output logic [11:0] held_addr,
  output logic [31:0] held_wdata,
  input  logic        xack,
  input  logic [31:0] xrdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } state_t;

  state_t      state;
  logic        pin_req;
  logic        pin_we;
  logic [11:0] pin_addr;
  logic [31:0] pin_wdata;
  logic        ack_level;
  logic        accept;
  logic        answer;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      pin_req <= 1'b0;
    end else begin
      pin_req <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    pin_we <= reg_we;
    pin_addr <= reg_addr;
    pin_wdata <= reg_wdata;
  end

  // ACKNOWLEDGE CROSSING
  acq_sync u_sync_ack (
    .clk(clk),
    .d  (xack),
    .q  (ack_level)
  );

  // HANDSHAKE
  // A request is taken once reg_req has been low after the previous acknowledge and that acknowledge has fallen,
  // also after a reset of this side alone.
  assign accept = !rst && (state == IDLE) && pin_req && !ack_level;
  assign answer = !rst && (state == WAIT) && ack_level;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      xreq <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= WAIT;
            xreq <= 1'b1;
          end
        end
        WAIT: begin
          if (answer) begin
            state <= DONE;
            xreq <= 1'b0;
          end
        end
        default: begin
          if (!pin_req) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Held registers have no reset and load only at acceptance, so a request cut off by a reset stays whole.
  always_ff @(posedge clk) begin
    if (accept) begin
      held_we <= pin_we;
      held_addr <= pin_addr;
      held_wdata <= pin_wdata;
    end
  end

  // ANSWER
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= answer;
    end
  end

  always_ff @(posedge clk) begin
    reg_rdata <= answer ? xrdata : 32'd0;
  end

endmodule
