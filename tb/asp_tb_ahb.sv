// AHB-Lite master and bus monitor
`timescale 1ns/1ps
module asp_tb_ahb
  import asp_tb_data::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] TRANSFER_IDLE = 2'b00;
  localparam logic [1:0] TRANSFER_NONSEQ = 2'b10;
  localparam int WAIT_LIMIT = 64;
  localparam int RELEASE_EDGES = 4;

  int errors;
  int error_reports;
  longint edge_count;
  longint transfers;
  longint error_responses;
  bit locked;
  int waiting;
  bit wait_check;
  int last_wait_states;

  // Data phase from the address edge, and new hwdata as hresetn falls
  bit data_at_address_edge;
  bit reset_data_armed;
  logic [31:0] reset_data;

  // Transfer request from a bench process to the transfer process
  bit request_pending;
  bit request_at_once;
  bit request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [2:0] request_size;
  bit request_select;
  logic [31:0] result_data;
  int result_response;

  // Bus state as a slave sees it
  bit slave_data_phase;
  bit other_data_phase;
  bit error_first_cycle;
  logic reset_previous;
  bit reset_seen;
  int edges_since_release;

  // The interconnect returns the ready of the slave in its data phase, and another slave answers at once
  assign hready = other_data_phase ? 1'b1 : hreadyout;

  initial begin
    errors = 0;
    error_reports = 0;
    edge_count = 0;
    transfers = 0;
    error_responses = 0;
    locked = 0;
    waiting = 0;
    wait_check = 0;
    last_wait_states = 0;
    data_at_address_edge = 0;
    reset_data_armed = 0;
    reset_data = 32'h0;
    request_pending = 0;
    request_at_once = 0;
    request_write = 0;
    request_address = 12'h0;
    request_data = 32'h0;
    request_size = 3'd2;
    request_select = 0;
    result_data = 32'h0;
    result_response = RESPONSE_OKAY;
    slave_data_phase = 0;
    other_data_phase = 0;
    error_first_cycle = 0;
    reset_previous = 1'b1;
    reset_seen = 0;
    edges_since_release = 0;
    drive_idle();
  end

  task automatic report_error(input string message);
    errors++;
    error_reports++;
    if (error_reports <= 40) begin
      $display("BENCH ERROR hclk edge %0d ahb: %s", edge_count, message);
    end
  endtask

  task automatic drive_idle();
    hsel = 1'b0;
    haddr = 12'h0;
    htrans = TRANSFER_IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = 32'h0;
  endtask

  // Drive idle and new hwdata as hresetn falls, which a master in reset may do
  always @(negedge hresetn) begin
    if (reset_data_armed) begin
      drive_idle();
      hwdata = reset_data;
      reset_data_armed = 0;
    end
  end

  // Check the responses on every edge
  always @(posedge hclk) begin
    logic ready_now;
    ready_now = hready;
    edge_count++;
    if (!hresetn) begin
      reset_seen = 1;
      if (!reset_previous && (!hreadyout || hresp)) begin
        report_error("hreadyout low or hresp high during hresetn");
      end
      slave_data_phase = 0;
      other_data_phase = 0;
      error_first_cycle = 0;
      edges_since_release = 0;
    end else if (reset_seen) begin
      edges_since_release++;
      if (slave_data_phase) begin
        if (error_first_cycle && !(hreadyout && hresp)) begin
          report_error("ERROR response without its second cycle");
        end
        if (!error_first_cycle && hreadyout && hresp) begin
          report_error("ERROR response of one cycle");
        end
        error_first_cycle = !hreadyout && hresp;
        if (hreadyout) begin
          slave_data_phase = 0;
        end
      end else begin
        if (hresp) begin
          report_error("hresp high outside a data phase");
        end
        if (!hreadyout && edges_since_release > RELEASE_EDGES) begin
          report_error("hreadyout low outside a data phase");
        end
      end
      other_data_phase = 0;
      if (ready_now && htrans == TRANSFER_NONSEQ) begin
        if (hsel) begin
          slave_data_phase = 1;
        end else begin
          other_data_phase = 1;
        end
      end
    end
    reset_previous = hresetn;
  end

  // Run one transfer for a caller that holds the lock, starting between edges
  task automatic transfer_now(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [2:0] size, input bit select, output logic [31:0] read_data, output int response);
    int waited;
    read_data = 32'h0;
    hsel = select;
    haddr = address;
    htrans = TRANSFER_NONSEQ;
    hwrite = write;
    hsize = size;
    hburst = 3'd0;
    hprot = 4'b0011;

    // address phase
    waited = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        drive_idle();
        response = RESPONSE_ABORTED;
        return;
      end
      if (hready) begin
        break;
      end
      waited++;
      if (waited > WAIT_LIMIT) begin
        report_error($sformatf("address phase to %03h not taken in %0d cycles", address, WAIT_LIMIT));
        drive_idle();
        response = RESPONSE_TIMEOUT;
        return;
      end
    end
    // Drive the data phase at the falling edge, or from the address edge on request
    // The change comes 1 ps after that edge, so that the slave samples the address phase first.
    if (data_at_address_edge) begin
      #0.001;
    end else begin
      @(negedge hclk);
    end
    drive_idle();
    hwdata = write ? data : 32'h0;
    transfers++;
    if (!select) begin
      response = RESPONSE_OKAY;
      return;
    end

    // data phase
    waited = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        response = RESPONSE_ABORTED;
        return;
      end
      if (hreadyout) begin
        break;
      end
      waited++;
      if (waited > WAIT_LIMIT) begin
        report_error($sformatf("transfer to %03h not answered in %0d cycles", address, WAIT_LIMIT));
        response = RESPONSE_TIMEOUT;
        return;
      end
    end
    read_data = hrdata;
    last_wait_states = waited;
    response = hresp ? RESPONSE_ERROR : RESPONSE_OKAY;
    if (hresp) begin
      error_responses++;
    end

    // Away from resets a handshake takes exactly six wait states here, because the bench's
    // clocks never leave a synchronizer metastable.
    if (wait_check && !hresp && waited != HANDSHAKE_WAITS) begin
      report_error($sformatf("OKAY response to %03h after %0d wait states instead of %0d", address, waited, HANDSHAKE_WAITS));
    end
  endtask

  // Take the bus, ahead of the STATUS poller
  task automatic acquire();
    waiting++;
    while (locked) begin
      @(negedge hclk);
    end
    locked = 1;
    waiting--;
  endtask

  task automatic release_bus();
    locked = 0;
  endtask

  // One process runs every transfer, so that the transfer code exists once
  initial begin
    forever begin
      wait (request_pending);
      if (!request_at_once) begin
        @(negedge hclk);
      end
      transfer_now(request_write, request_address, request_data, request_size, request_select, result_data, result_response);
      request_pending = 0;
    end
  end

  // Run a transfer for a caller that holds the bus. At once means that the caller is between edges.
  task automatic run_transfer(input bit at_once, input bit write, input logic [11:0] address, input logic [31:0] data, input logic [2:0] size, input bit select, output logic [31:0] read_data, output int response);
    request_at_once = at_once;
    request_write = write;
    request_address = address;
    request_data = data;
    request_size = size;
    request_select = select;
    request_pending = 1;
    wait (!request_pending);
    read_data = result_data;
    response = result_response;
  endtask

  // Hold an IDLE transfer with the slave selected
  task automatic idle_selected(input int cycles);
    acquire();
    @(negedge hclk);
    hsel = 1'b1;
    haddr = 12'h028;
    hwrite = 1'b1;
    htrans = TRANSFER_IDLE;
    repeat (cycles) @(negedge hclk);
    drive_idle();
    release_bus();
  endtask

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [2:0] size, input bit select, output logic [31:0] read_data, output int response);
    acquire();
    run_transfer(0, write, address, data, size, select, read_data, response);
    release_bus();
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] read_data, output int response);
    access(0, address, 32'h0, 3'd2, 1, read_data, response);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output int response);
    logic [31:0] unused;
    access(1, address, data, 3'd2, 1, unused, response);
  endtask

endmodule
