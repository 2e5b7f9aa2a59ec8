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
    RESPONSE,
    DATA_FIRST
  } state_t;

  // knobs
  // A master behind its own reset synchronizer sees axi_rst_n low reset_lag edges late, so an
  // access can still complete in the cycles before the slave's reset takes effect.
  bit random_order;
  int reset_lag;
  bit responses_held;

  // With address_lag above 0, each write's data goes first, the next write's data follows as soon
  // as the slave takes it, and each address goes address_lag edges after its data was taken.
  int address_lag;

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

  // writes with data first
  bit data_shown;
  request_t data_request;
  request_t addresses_due[$];
  longint address_edges[$];
  int responses_due;
  int data_taken;
  int responses_taken;
  int stalled_edges;
  bit data_waited;
  int data_waits;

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

  // every data-first write that has left the queue, in issue order
  function automatic void drop_data_first(bit [1:0] response, bit aborted);
    repeat (responses_due + addresses_due.size() + int'(data_shown))
      finish_write(response, aborted);
    responses_due = 0;
    addresses_due.delete();
    address_edges.delete();
    data_shown = 0;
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
    address_lag = 0;
    data_shown = 0;
    responses_due = 0;
    data_taken = 0;
    responses_taken = 0;
    stalled_edges = 0;
    data_waited = 0;
    data_waits = 0;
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
      if (write_state == DATA_FIRST)
        drop_data_first(2'b11, 1);
      else if (write_state != IDLE)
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
      if (axi_bvalid && write_state != RESPONSE && !(write_state == DATA_FIRST && responses_due > 0))
        report("write response without a write");
      if (axi_rvalid && read_state != RESPONSE)
        report("read data without a read");

      // write channel
      case (write_state)
        IDLE:
          if (write_requests.size() > 0 && address_lag > 0) begin
            data_taken = 0;
            responses_taken = 0;
            stalled_edges = 0;
            write_state <= DATA_FIRST;
          end else if (write_requests.size() > 0) begin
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
        DATA_FIRST: begin
          stalled_edges++;

          // data, one write held in the slave at a time
          if (axi_wvalid && data_taken > responses_taken + int'(axi_bvalid)) begin
            data_waited = 1;
            if (axi_wready)
              report($sformatf("write data %h taken while the data of an earlier write is held", axi_wdata));
          end
          if (axi_wvalid && axi_wready) begin
            data_waits += int'(data_waited);
            data_waited = 0;
            data_taken++;
            addresses_due.push_back(data_request);
            address_edges.push_back(edge_count + address_lag);
            data_shown = 0;
            stalled_edges = 0;
            axi_wvalid <= 0;
            axi_wdata <= $urandom;
            axi_wstrb <= 4'($urandom);
          end
          if (!data_shown && write_requests.size() > 0) begin
            data_request = write_requests.pop_front();
            data_shown = 1;
            axi_wvalid <= 1;
            axi_wdata <= data_request.data;
            axi_wstrb <= data_request.strobe;
          end

          // addresses, each address_lag edges behind its data
          if (axi_awvalid && axi_awready) begin
            void'(addresses_due.pop_front());
            void'(address_edges.pop_front());
            responses_due++;
            write_accepted = edge_count;
            stalled_edges = 0;
            axi_awvalid <= 0;
            axi_awaddr <= 12'($urandom);
          end else if (!axi_awvalid && addresses_due.size() > 0 && address_edges[0] <= edge_count) begin
            axi_awvalid <= 1;
            axi_awaddr <= addresses_due[0].address;
          end

          // responses
          if (axi_bvalid && axi_bready) begin
            responses_due--;
            responses_taken++;
            stalled_edges = 0;
            finish_write(axi_bresp, 0);
          end
          axi_bready <= !responses_held;

          if (stalled_edges > 64) begin
            report($sformatf("%0d data-first writes unanswered after 64 cycles",
                             responses_due + addresses_due.size() + int'(data_shown)));
            drop_data_first(2'b11, 0);
            axi_awvalid <= 0;
            axi_wvalid <= 0;
            axi_bready <= 0;
            write_state <= IDLE;
          end else if (!data_shown && addresses_due.size() == 0 && responses_due == 0) begin
            axi_bready <= 0;
            write_state <= IDLE;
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
