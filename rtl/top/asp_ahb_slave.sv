// AHB-Lite slave on hclk
module asp_ahb_slave (
  input  logic        hclk,
  input  logic        reset_n,
  input  logic        core_reset_n,
  input  logic        hsel,
  input  logic [11:2] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        request,
  input  logic        acknowledge,
  output logic [11:2] hold_address,
  output logic        hold_write,
  output logic [31:0] hold_wdata,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  typedef enum logic [2:0] {
    IDLE,
    START,
    WAIT,
    RESPOND,
    ERROR_FIRST
  } state_t;

  state_t       state;
  logic         reset_q;
  logic         ready_q;
  logic         error_response_q;
  logic [1:0]   core_reset_delay;
  logic         core_in_reset;
  logic         acknowledge_seen;
  logic         address_phase;
  logic [11:2]  address_q;
  logic         write_q;
  logic         error_q;
  logic         handshake_free;
  logic         handshake_start;
  logic         early_phase;
  logic         early_phase_held;
  logic         early_phase_last;
  logic         early_pending;
  logic [11:2]  early_address;
  logic         early_write;
  logic         early_size_error;

  // Register the synchronized hclk reset
  // hresetn clears the synchronizer at any point of a cycle. Every flip-flop but the request
  // takes its reset, its load enables and its data from this copy, so they all see a reset
  // from the same edge. The asynchronous view drives only the request, hreadyout and hresp.
  always_ff @(posedge hclk) begin
    reset_q <= reset_n;
  end

  // Delay the clk reset view by two more flops
  // The reset synchronizer output falls asynchronously, and the state machine must not see
  // an input change between edges. These flops have no reset, so they show the clk side's
  // state during an hclk reset too.
  always_ff @(posedge hclk) begin
    core_reset_delay <= {core_reset_delay[0], core_reset_n};
  end

  assign core_in_reset = !core_reset_delay[1];

  // Synchronize the acknowledge
  // The synchronizer is not reset by hresetn, so after an hclk reset the slave sees the
  // true acknowledge at once and waits for it to fall.
  asp_sync2 u_acknowledge_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  assign address_phase = hsel && (htrans == NONSEQ || htrans == SEQ) && hready;

  // Catch a transfer while the reset lags
  // The state machine leaves reset three hclk edges after hresetn rises, and a master may
  // address the slave at the first of them. Such a transfer is caught here and held with
  // hreadyout low until the state machine takes it. The flip-flops have no reset: they only
  // sample, and three edges in reset with an idle bus clear them.
  always_ff @(posedge hclk) begin
    early_phase <= !reset_q && address_phase;
    early_phase_held <= !reset_q && early_phase;
    early_phase_last <= !reset_q && early_phase_held;
  end

  always_ff @(posedge hclk) begin
    if (!reset_q && address_phase) begin
      early_address <= haddr;
      early_write <= hwrite;
      early_size_error <= hsize != 3'b010;
    end
  end

  assign early_pending = early_phase || early_phase_held || early_phase_last;

  // Show ready and OKAY from the moment hresetn is asserted
  // The reset synchronizer clears at once, the flip-flops below only from the second edge.
  assign hreadyout = reset_n ? ready_q && !early_pending : !early_pending;
  assign hresp = error_response_q && reset_n;
  assign handshake_free = !request && !acknowledge_seen;
  assign handshake_start = reset_q && state == START && !core_in_reset && handshake_free;

  // Load the holding registers
  // They have no reset and load only while request and acknowledge are both low, so the
  // clk side never samples them while they change.
  always_ff @(posedge hclk) begin
    if (handshake_start) begin
      hold_address <= address_q;
      hold_write <= write_q;
      hold_wdata <= hwdata;
    end
  end

  // Drive the request
  // The request rises only if the asynchronous reset view is still high at the edge that
  // samples hwdata, because a master in reset gives hwdata no duty. The holding registers
  // may then load from such a master, but no request carries them. An hclk reset alone
  // leaves a raised request up until the acknowledge arrives, so every handshake completes
  // and the clk side never answers a request that was given up. The request is cleared only
  // while both domains are in reset.
  always_ff @(posedge hclk) begin
    if (!reset_q && core_in_reset) begin
      request <= 1'b0;
    end else if (request && acknowledge_seen) begin
      request <= 1'b0;
    end else if (handshake_start && reset_n) begin
      request <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (!reset_q) begin
      state <= IDLE;
      ready_q <= 1'b1;
      error_response_q <= 1'b0;
      hrdata <= 32'd0;
      address_q <= '0;
      write_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          error_response_q <= 1'b0;
          if (early_pending) begin
            address_q <= early_address;
            write_q <= early_write;
            ready_q <= 1'b0;
            if (early_size_error) begin
              error_response_q <= 1'b1;
              state <= ERROR_FIRST;
            end else begin
              state <= START;
            end
          end else if (address_phase) begin
            address_q <= haddr;
            write_q <= hwrite;
            ready_q <= 1'b0;
            if (hsize != 3'b010) begin
              error_response_q <= 1'b1;
              state <= ERROR_FIRST;
            end else begin
              state <= START;
            end
          end
        end

        START: begin
          if (core_in_reset) begin
            error_response_q <= 1'b1;
            state <= ERROR_FIRST;
          end else if (handshake_free) begin
            state <= WAIT;
          end
        end

        WAIT: begin
          if (core_in_reset) begin
            error_response_q <= 1'b1;
            state <= ERROR_FIRST;
          end else if (acknowledge_seen) begin
            hrdata <= response_rdata;
            error_q <= response_error;
            state <= RESPOND;
          end
        end

        RESPOND: begin
          if (error_q) begin
            error_response_q <= 1'b1;
            state <= ERROR_FIRST;
          end else begin
            ready_q <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          ready_q <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
