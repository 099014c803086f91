// Register ring master

module tmc_top_ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [31:0] ring_out_data
);

  import tmc_pkg::*;

  localparam int RESPONSE_LIMIT = 64;
  localparam int PASS_DELAY = 2;
  localparam int RESET_GRACE = 2;

  typedef struct {
    logic [31:0] command;
    logic [31:0] data;
    int unsigned edge_number;
  } message_t;

  typedef struct {
    logic [31:0] command;
    logic [31:0] data;
    bit          pass;
  } request_t;

  int unsigned edge_count;
  int unsigned errors;
  int unsigned accesses;
  int unsigned reset_events;
  bit          verbose;

  message_t    returned[$];
  request_t    requests[$];
  int unsigned issued;
  int unsigned completed;
  bit          result_answered;
  logic [1:0]  result_status;
  logic [31:0] result_data;

  logic        await_data;
  logic [31:0] pending_command;
  int unsigned pending_edge;
  logic [31:0] previous_data;
  bit          hold_armed;
  int unsigned reset_age;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    edge_count = 0;
    errors = 0;
    accesses = 0;
    issued = 0;
    completed = 0;
    reset_events = 0;
    verbose = $test$plusargs("trace_ring");
    await_data = 1'b0;
    hold_armed = 1'b0;
    reset_age = 0;
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR ring: %s (ring cycle %0d)", text, edge_count);
    end
  endfunction

  // Count edges
  always @(posedge ring_clk) begin
    edge_count <= edge_count + 1;
  end

  // Collect returned messages
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      if (reset_age >= RESET_GRACE && ring_out_valid !== 1'b0) begin
        fail("ring_out_valid is not low during ring reset");
      end
      if (reset_age == 0) begin
        reset_events++;
      end
      reset_age++;
      await_data = 1'b0;
      hold_armed = 1'b0;
    end else begin
      reset_age = 0;
      if (ring_out_valid === 1'b1) begin
        if (!await_data) begin
          pending_command = ring_out_data;
          pending_edge = edge_count;
          await_data = 1'b1;
        end else begin
          returned.push_back('{command: pending_command, data: ring_out_data, edge_number: pending_edge});
          await_data = 1'b0;
        end
      end else begin
        if (ring_out_valid !== 1'b0) begin
          fail($sformatf("ring_out_valid is %b", ring_out_valid));
        end
        if (await_data) begin
          fail($sformatf("data flit missing after command %08h", pending_command));
          await_data = 1'b0;
        end
        // Hold the data between messages like every other data output
        if (hold_armed && ring_out_data !== previous_data) begin
          fail($sformatf("ring_out_data changed from %08h to %08h while ring_out_valid is low",
                         previous_data, ring_out_data));
        end
      end
      previous_data = ring_out_data;
      hold_armed = 1'b1;
    end
  end

  // Build the command flit of an access to this node
  function automatic logic [31:0] command_flit(input logic write, input logic [15:0] address);
    logic [31:0] flit;
    flit = '0;
    flit[15:0] = address;
    flit[27:20] = RING_NODE_ID;
    flit[31] = write;
    return flit;
  endfunction

  // Send a message
  // Flits change at the falling edge, so the node samples the command at the next rising edge.
  task automatic send(input logic [31:0] command, input logic [31:0] data, output int unsigned arrival);
    @(negedge ring_clk);
    if (returned.size() != 0) begin
      fail($sformatf("%0d unexpected messages on ring_out, first %08h", returned.size(),
                     returned[0].command));
      returned.delete();
    end
    ring_in_valid = 1'b1;
    ring_in_data = command;
    arrival = edge_count;
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = $urandom();
    accesses++;
  endtask

  // Wait for the returned message
  // A ring reset after the send loses the message, so the wait then ends without one.
  task automatic collect(input int unsigned arrival, input int unsigned resets_before,
                         output bit answered, output message_t message);
    answered = 1'b0;
    forever begin
      if (returned.size() != 0) begin
        message = returned.pop_front();
        answered = 1'b1;
        break;
      end
      if (reset_events != resets_before) begin
        break;
      end
      if (edge_count > arrival + RESPONSE_LIMIT + 4) begin
        fail($sformatf("no response %0d cycles after the command arrived", edge_count - arrival));
        break;
      end
      @(posedge ring_clk);
    end
  endtask

  // Check the response to an access of this node
  function automatic void judge(input request_t request, input message_t message,
                                input int unsigned arrival);
    logic [31:0] expected;
    logic [1:0]  status;

    status = message.command[29:28];
    expected = request.command;
    expected[29:28] = status;
    expected[30] = 1'b1;
    if (message.command !== expected) begin
      fail($sformatf("response command %08h to command %08h, expected %08h with status filled in",
                     message.command, request.command, expected));
    end
    if (status === 2'd3) begin
      fail($sformatf("status 3 in the response to command %08h", request.command));
    end
    if (message.edge_number > arrival + RESPONSE_LIMIT) begin
      fail($sformatf("response to command %08h left %0d cycles after its arrival, limit %0d",
                     request.command, message.edge_number - arrival, RESPONSE_LIMIT));
    end
    if (request.command[31] && message.data !== request.data) begin
      fail($sformatf("data flit of write %08h returned as %08h, sent %08h", request.command,
                     message.data, request.data));
    end
  endfunction

  // Check a message that must pass unchanged
  function automatic void judge_pass(input request_t request, input message_t message,
                                     input int unsigned arrival);
    if (message.command !== request.command || message.data !== request.data) begin
      fail($sformatf("message %08h %08h returned as %08h %08h", request.command, request.data,
                     message.command, message.data));
    end
    if (message.edge_number != arrival + PASS_DELAY) begin
      fail($sformatf("message %08h passed in %0d cycles, expected %0d", request.command,
                     message.edge_number - arrival, PASS_DELAY));
    end
  endfunction

  // Serve the requests one at a time
  // Only one message is ever on the ring, so the next one waits for the previous response.
  initial begin
    request_t    request;
    message_t    message;
    int unsigned arrival;
    int unsigned resets_before;
    bit          answered;

    forever begin
      wait (requests.size() != 0);
      request = requests.pop_front();
      resets_before = reset_events;
      send(request.command, request.data, arrival);
      collect(arrival, resets_before, answered, message);
      result_answered = answered;
      result_status = 2'bxx;
      result_data = 'x;
      if (answered) begin
        result_status = message.command[29:28];
        result_data = message.data;
        if (request.pass) begin
          judge_pass(request, message, arrival);
        end else begin
          judge(request, message, arrival);
        end
      end
      if (verbose) begin
        $display("ring: command %08h data %08h answered %0d status %0d data %08h", request.command,
                 request.data, answered, result_status, result_data);
      end
      completed++;
    end
  end

  // Perform one access to this node
  // Returns whether a response came, its status and its data flit.
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output bit answered, output logic [1:0] status, output logic [31:0] read_data);
    int unsigned ticket;
    ticket = issued;
    issued++;
    requests.push_back('{command: command_flit(write, address), data: data,
                         pass: 1'b0});
    wait (completed > ticket);
    answered = result_answered;
    status = result_status;
    read_data = result_data;
  endtask

  // Send a message that must pass unchanged
  task automatic pass_through(input logic [31:0] command, input logic [31:0] data);
    int unsigned ticket;
    ticket = issued;
    issued++;
    requests.push_back('{command: command, data: data, pass: 1'b1});
    wait (completed > ticket);
  endtask

endmodule
