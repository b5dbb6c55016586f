module ingress_link (
  input  logic       lclk,
  input  logic       lrst_n,
  input  logic       fclk_link,
  input  logic [1:0] caught_up,
  output logic [1:0] lclk_state,
  output logic       lclk_up,
  output logic       linked,
  output logic       lclk_side_ready
);

  // one bit changes per step, so the fclk side never reads a state that
  // was not there
  localparam logic [1:0] LCLK_DOWN = 2'b00;
  localparam logic [1:0] LCLK_ARMED = 2'b01;
  localparam logic [1:0] LCLK_LINKED = 2'b11;
  localparam logic [1:0] LCLK_LEAVING = 2'b10;

  logic fclk_link_seen;

  sync_bit #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync_fclk_link (
    .clk (lclk),
    .d   (fclk_link),
    .q   (fclk_link_seen)
  );

  always_ff @(posedge lclk) begin
    lclk_up <= lrst_n;
  end

  // the fclk side may still be raising a link on pointers from before a
  // reset of this side, so the state stays down long enough for that side
  // to see the reset and drop fclk_link
  logic [2:0] hold;

  always_ff @(posedge lclk) begin
    if (!lrst_n || lclk_state != LCLK_DOWN) begin
      hold <= '0;
    end else if (hold != 3'd7) begin
      hold <= hold + 3'd1;
    end
  end

  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      lclk_state <= LCLK_DOWN;
    end else begin
      case (lclk_state)
        LCLK_DOWN: begin
          if (hold == 3'd7 && !fclk_link_seen && &caught_up) begin
            lclk_state <= LCLK_ARMED;
          end
        end
        LCLK_ARMED: begin
          if (fclk_link_seen) begin
            lclk_state <= LCLK_LINKED;
          end
        end
        LCLK_LINKED: begin
          if (!fclk_link_seen) begin
            lclk_state <= LCLK_LEAVING;
          end
        end
        default: begin
          lclk_state <= LCLK_DOWN;
        end
      endcase
    end
  end

  assign linked = lclk_state == LCLK_LINKED;
  assign lclk_side_ready = linked;

endmodule
