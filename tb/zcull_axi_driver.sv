`timescale 1ns / 1ps

module zcull_axi_driver (
  input logic axi_clk,
  input logic axi_rst_n,
  output logic axi_awvalid,
  input logic axi_awready,
  output logic [11:0] axi_awaddr,
  output logic axi_wvalid,
  input logic axi_wready,
  output logic [31:0] axi_wdata,
  output logic [3:0] axi_wstrb,
  input logic axi_bvalid,
  output logic axi_bready,
  input logic [1:0] axi_bresp,
  output logic axi_arvalid,
  input logic axi_arready,
  output logic [11:0] axi_araddr,
  input logic axi_rvalid,
  output logic axi_rready,
  input logic [31:0] axi_rdata,
  input logic [1:0] axi_rresp
);

  typedef struct {
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
  } request_t;

  typedef struct {
    bit [31:0] data;
    bit [1:0] response;
    bit aborted;
    longint accepted;
  } result_t;

  typedef enum int {
    IDLE,
    REQUEST,
    RESPONSE
  } state_t;

  // knobs
  // A master behind its own reset synchronizer sees axi_rst_n low reset_lag edges late, so an
  // access can still complete in the cycles before the slave's reset takes effect.
  bit random_order;
  int reset_lag;
  bit responses_held;

  // channels and results
  request_t write_requests[$];
  request_t read_requests[$];
  state_t write_state;
  state_t read_state;
  bit address_done;
  bit data_done;
  int address_wait;
  int data_wait;
  request_t early;
  bit early_active;
  bit early_address_done;
  int writes_issued;
  int writes_completed;
  int reads_issued;
  int reads_completed;
  result_t write_results[int];
  result_t read_results[int];
  longint edge_count;
  longint write_accepted;
  longint read_accepted;
  int reset_edges;
  int errors;

  function automatic void report(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t axi: %s", $time, text);
  endfunction

  // one access, until answered or cut off
  task automatic access(input bit write, input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                        output bit [31:0] read_data, output bit [1:0] response, output bit aborted,
                        output longint accepted);
    request_t request;
    result_t result;
    int id;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    if (write) begin
      id = writes_issued;
      writes_issued++;
      write_requests.push_back(request);
      wait (writes_completed > id);
      result = write_results[id];
    end else begin
      id = reads_issued;
      reads_issued++;
      read_requests.push_back(request);
      wait (reads_completed > id);
      result = read_results[id];
    end
    read_data = result.data;
    response = result.response;
    aborted = result.aborted;
    accepted = result.accepted;
  endtask

  function automatic void finish_write(bit [1:0] response, bit aborted);
    result_t result;
    result.data = '0;
    result.response = response;
    result.aborted = aborted;
    result.accepted = write_accepted;
    write_results[writes_completed] = result;
    writes_completed++;
  endfunction

  function automatic void finish_read(bit [31:0] data, bit [1:0] response, bit aborted);
    result_t result;
    result.data = data;
    result.response = response;
    result.aborted = aborted;
    result.accepted = read_accepted;
    read_results[reads_completed] = result;
    reads_completed++;
  endfunction

  initial begin
    axi_awvalid = 0;
    axi_awaddr = '0;
    axi_wvalid = 0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = '0;
    axi_rready = 0;
    write_state = IDLE;
    read_state = IDLE;
    writes_issued = 0;
    writes_completed = 0;
    reads_issued = 0;
    reads_completed = 0;
    edge_count = 0;
    write_accepted = 0;
    read_accepted = 0;
    address_done = 0;
    data_done = 0;
    address_wait = 0;
    data_wait = 0;
    early_active = 0;
    early_address_done = 0;
    random_order = 0;
    reset_lag = 0;
    responses_held = 0;
    reset_edges = 0;
    errors = 0;
  end

  always @(posedge axi_clk) begin
    request_t request;
    bit show_address;
    bit show_data;

    edge_count++;
    reset_edges = axi_rst_n ? 0 : reset_edges + 1;

    // reset drops every access
    if (!axi_rst_n && reset_edges > reset_lag) begin
      if (write_state != IDLE)
        finish_write(2'b11, 1);
      if (early_active)
        finish_write(2'b11, 1);
      early_active = 0;
      while (write_requests.size() > 0) begin
        void'(write_requests.pop_front());
        finish_write(2'b11, 1);
      end
      if (read_state != IDLE)
        finish_read('0, 2'b11, 1);
      while (read_requests.size() > 0) begin
        void'(read_requests.pop_front());
        finish_read('0, 2'b11, 1);
      end
      write_state <= IDLE;
      read_state <= IDLE;
      axi_awvalid <= 0;
      axi_wvalid <= 0;
      axi_bready <= 0;
      axi_arvalid <= 0;
      axi_rready <= 0;
    end else begin

      // unrequested responses
      if (axi_bvalid && write_state != RESPONSE)
        report("write response without a write");
      if (axi_rvalid && read_state != RESPONSE)
        report("read data without a read");

      // write channel
      case (write_state)
        IDLE:
          if (write_requests.size() > 0) begin
            request = write_requests.pop_front();
            address_wait = 0;
            data_wait = 0;
            if (random_order)
              case ($urandom_range(2))
                0: address_wait = $urandom_range(3, 1);
                1: data_wait = $urandom_range(3, 1);
                default: ;
              endcase
            show_address = address_wait == 0;
            show_data = data_wait == 0;
            address_done = 0;
            data_done = 0;
            axi_awvalid <= show_address;
            axi_awaddr <= request.address;
            axi_wvalid <= show_data;
            axi_wdata <= request.data;
            axi_wstrb <= request.strobe;
            write_state <= REQUEST;
          end
        REQUEST: begin
          if (axi_awvalid && axi_awready) begin
            address_done = 1;
            axi_awvalid <= 0;
            axi_awaddr <= 12'($urandom);
          end
          if (axi_wvalid && axi_wready) begin
            data_done = 1;
            axi_wvalid <= 0;
            axi_wdata <= $urandom;
            axi_wstrb <= 4'($urandom);
          end
          if (!address_done && !axi_awvalid) begin
            if (address_wait > 1)
              address_wait--;
            else
              axi_awvalid <= 1;
          end
          if (!data_done && !axi_wvalid) begin
            if (data_wait > 1)
              data_wait--;
            else
              axi_wvalid <= 1;
          end
          if (address_done && data_done) begin
            write_accepted = edge_count;
            axi_bready <= !responses_held && !(random_order && $urandom_range(1) == 0);
            write_state <= RESPONSE;
          end
        end
        default: begin
          if (early_active && axi_awvalid && axi_awready) begin
            early_address_done = 1;
            axi_awvalid <= 0;
            axi_awaddr <= 12'($urandom);
          end
          if (axi_bvalid && axi_bready) begin
            axi_bready <= 0;
            finish_write(axi_bresp, 0);
            if (early_active) begin
              early_active = 0;
              address_done = early_address_done;
              data_done = 0;
              data_wait = 0;
              axi_wvalid <= 1;
              axi_wdata <= early.data;
              axi_wstrb <= early.strobe;
              write_state <= REQUEST;
            end else begin
              write_state <= IDLE;
            end
          end else begin
            axi_bready <= !responses_held && !(random_order && $urandom_range(early_active ? 3 : 2) != 1);
            // the next write's address may go ahead while a response waits
            if (random_order && !early_active && write_requests.size() > 0 && $urandom_range(1) == 0) begin
              early = write_requests.pop_front();
              early_active = 1;
              early_address_done = 0;
              axi_awvalid <= 1;
              axi_awaddr <= early.address;
            end
          end
        end
      endcase

      // read channel
      case (read_state)
        IDLE:
          if (read_requests.size() > 0) begin
            request = read_requests.pop_front();
            axi_arvalid <= 1;
            axi_araddr <= request.address;
            read_state <= REQUEST;
          end
        REQUEST:
          if (axi_arvalid && axi_arready) begin
            read_accepted = edge_count;
            axi_arvalid <= 0;
            axi_araddr <= 12'($urandom);
            axi_rready <= !responses_held && !(random_order && $urandom_range(1) == 0);
            read_state <= RESPONSE;
          end
        default:
          if (axi_rvalid && axi_rready) begin
            axi_rready <= 0;
            finish_read(axi_rdata, axi_rresp, 0);
            read_state <= IDLE;
          end else begin
            axi_rready <= !responses_held && !(random_order && $urandom_range(2) == 0);
          end
      endcase
    end
  end

endmodule
