module sja_ring_master
  import sja_tb_pkg::*;
(
  input  logic        ring_clk,
  input  longint      cycle,
  output logic        ring_in_valid,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [31:0] ring_out_data
);

  localparam int RETURN_TIMEOUT = 8;     // ring cycles
  localparam int RETRY_LIMIT = 400;

  logic [31:0] returned_header [$];
  logic [31:0] returned_data [$];

  bit          in_frame = 1'b0;
  logic [31:0] frame_header = '0;
  int          frames_sent = 0;
  longint      last_frame_cycle = 0;   // core cycle at which the last frame's header went out
  bit          tolerate_loss = 1'b0;   // set across a ring reset, when a frame may vanish

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  // RETURN PATH
  // Frames are separated by idle cycles, so a word after an idle cycle is a header.
  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (!in_frame) begin
        frame_header = ring_out_data;
        in_frame = 1'b1;
      end else begin
        returned_header.push_back(frame_header);
        returned_data.push_back(ring_out_data);
        in_frame = 1'b0;
      end
    end else begin
      if (in_frame && !tolerate_loss)
        fail($sformatf("ring frame %h came back without its data word", frame_header));
      in_frame = 1'b0;
    end
  end

  // FRAMES
  task automatic drive_frame(logic [31:0] header_word, logic [31:0] data_word);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = header_word;
    last_frame_cycle = cycle;
    frames_sent++;
    @(negedge ring_clk);
    ring_in_data = data_word;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 32'hdead_beef;
  endtask

  task automatic idle_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic collect(output logic [31:0] header_word, output logic [31:0] data_word,
                         output bit arrived);
    int waited;
    waited = 0;
    while (returned_header.size() == 0 && waited < RETURN_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    arrived = returned_header.size() != 0;
    header_word = '0;
    data_word = '0;
    if (arrived) begin
      header_word = returned_header.pop_front();
      data_word = returned_data.pop_front();
    end
  endtask

  function automatic void forget_returns();
    returned_header.delete();
    returned_data.delete();
  endfunction

  // One frame to the unit at hop 0; checks that it comes back taken and otherwise unchanged.
  task automatic do_access(logic write, logic [15:0] address, logic [31:0] data_word,
                           output logic [1:0] status, output logic [31:0] read_data);
    logic [31:0] sent;
    logic [31:0] back_header;
    logic [31:0] back_data;
    bit          arrived;
    sent = header(4'd0, write, RING_UNTAKEN, address);
    forget_returns();
    drive_frame(sent, data_word);
    collect(back_header, back_data, arrived);
    status = RING_UNTAKEN;
    read_data = '0;
    if (!arrived) begin
      if (!tolerate_loss) fail($sformatf("frame %h did not come back on the ring", sent));
      return;
    end
    status = back_header[26:25];
    read_data = back_data;
    if ({back_header[31:27], back_header[24:0]} != {sent[31:27], sent[24:0]})
      fail($sformatf("frame %h came back as %h", sent, back_header));
    if (status == RING_UNTAKEN && !tolerate_loss)
      fail($sformatf("frame %h at hop 0 was not taken", sent));
  endtask

  // BURSTS
  // Frames of a burst leave with the minimum gap of one idle ring cycle, without waiting
  // for the answers, which are then collected in order.
  logic [31:0] burst_header [$];
  logic [31:0] burst_data [$];
  logic [1:0]  burst_status [$];
  logic [31:0] burst_read_data [$];

  function automatic void burst_add(logic write, logic [15:0] address, logic [31:0] data_word);
    burst_header.push_back(header(4'd0, write, RING_UNTAKEN, address));
    burst_data.push_back(data_word);
  endfunction

  task automatic do_burst();
    logic [31:0] back_header;
    logic [31:0] back_data;
    bit          arrived;
    forget_returns();
    burst_status.delete();
    burst_read_data.delete();
    foreach (burst_header[position]) drive_frame(burst_header[position], burst_data[position]);
    foreach (burst_header[position]) begin
      collect(back_header, back_data, arrived);
      if (!arrived) begin
        fail($sformatf("burst frame %h did not come back", burst_header[position]));
        burst_status.push_back(RING_UNTAKEN);
        burst_read_data.push_back('0);
        continue;
      end
      if ({back_header[31:27], back_header[24:0]} != {burst_header[position][31:27], burst_header[position][24:0]})
        fail($sformatf("burst frame %h came back as %h", burst_header[position], back_header));
      burst_status.push_back(back_header[26:25]);
      burst_read_data.push_back(back_data);
    end
    burst_header.delete();
    burst_data.delete();
  endtask

  // REGISTER ACCESS
  // Retries while the unit answers busy, and returns the first other status.
  task automatic do_write(logic [15:0] address, logic [31:0] value, output logic [1:0] status);
    logic [31:0] ignored;
    int          tries;
    tries = 0;
    do begin
      do_access(1'b1, address, value, status, ignored);
      tries++;
    end while (status == RING_BUSY && tries < RETRY_LIMIT);
    if (status == RING_BUSY) fail($sformatf("write of %h stayed busy", address));
  endtask

  task automatic do_read(logic [15:0] address, output logic [31:0] value, output logic [1:0] status);
    int tries;
    tries = 0;
    do begin
      do_access(1'b0, address, '0, status, value);
      tries++;
    end while (status == RING_BUSY && tries < RETRY_LIMIT);
    if (status == RING_BUSY) fail($sformatf("read of %h stayed busy", address));
    if (status != RING_DONE || address >= REG_SNAPSHOT) return;

    // A core read only takes the snapshot, which the next access fetches.
    tries = 0;
    do begin
      do_access(1'b0, REG_SNAPSHOT, '0, status, value);
      tries++;
    end while (status == RING_BUSY && tries < RETRY_LIMIT);
    if (status != RING_DONE) fail($sformatf("SNAPSHOT read for %h answered status %0d", address, status));
  endtask

  // Waits for the crossing to end and returns the outcome of the last core access.
  task automatic do_outcome(output logic [1:0] result);
    logic [31:0] node_status;
    logic [1:0]  status;
    int          tries;
    tries = 0;
    do begin
      do_read(REG_NODE_STATUS, node_status, status);
      tries++;
    end while (status == RING_DONE && node_status[0] && tries < RETRY_LIMIT);
    if (status != RING_DONE) fail($sformatf("NODE_STATUS read answered status %0d", status));
    if (node_status[0]) fail("crossing still pending after many NODE_STATUS reads");
    result = node_status[2:1];
  endtask

  // Core write that must start, with the outcome of its crossing.
  task automatic do_write_core(logic [15:0] address, logic [31:0] value, output logic [1:0] result);
    logic [1:0] status;
    do_write(address, value, status);
    result = OUTCOME_NONE;
    if (status != RING_DONE) begin
      fail($sformatf("write of %h to %h answered status %0d", value, address, status));
      return;
    end
    do_outcome(result);
  endtask

  task automatic do_read_core(logic [15:0] address, output logic [31:0] value, output logic [1:0] result);
    logic [1:0] status;
    do_read(address, value, status);
    result = OUTCOME_NONE;
    if (status != RING_DONE) begin
      fail($sformatf("read of %h answered status %0d", address, status));
      return;
    end
    do_outcome(result);
  endtask

  // REQUESTS
  // Callers post one request at a time and wait; a single process does the work, so that
  // each operation is compiled once and not at every call.
  localparam int REQUEST_FRAME = 0;
  localparam int REQUEST_ACCESS = 1;
  localparam int REQUEST_BURST = 2;
  localparam int REQUEST_WRITE = 3;
  localparam int REQUEST_READ = 4;
  localparam int REQUEST_OUTCOME = 5;
  localparam int REQUEST_WRITE_CORE = 6;
  localparam int REQUEST_READ_CORE = 7;

  int          request_code = REQUEST_FRAME;
  logic        request_write = 1'b0;
  logic [15:0] request_address = '0;
  logic [31:0] request_header = '0;
  logic [31:0] request_data = '0;
  logic [1:0]  request_status = '0;
  logic [1:0]  request_result = '0;
  logic [31:0] request_value = '0;
  bit          request_pending = 1'b0;

  initial forever begin
    wait (request_pending);
    case (request_code)
      REQUEST_FRAME: drive_frame(request_header, request_data);
      REQUEST_ACCESS: do_access(request_write, request_address, request_data, request_status, request_value);
      REQUEST_BURST: do_burst();
      REQUEST_WRITE: do_write(request_address, request_data, request_status);
      REQUEST_READ: do_read(request_address, request_value, request_status);
      REQUEST_OUTCOME: do_outcome(request_result);
      REQUEST_WRITE_CORE: do_write_core(request_address, request_data, request_result);
      REQUEST_READ_CORE: do_read_core(request_address, request_value, request_result);
      default: fail($sformatf("ring request %0d", request_code));
    endcase
    request_pending = 1'b0;
  end

  task automatic request(int code, logic write, logic [15:0] address, logic [31:0] data_word);
    if (request_pending) fail("two ring requests at once");
    wait (!request_pending);
    request_code = code;
    request_write = write;
    request_address = address;
    request_data = data_word;
    request_pending = 1'b1;
    wait (!request_pending);
  endtask

  task automatic send_frame(logic [31:0] header_word, logic [31:0] data_word);
    request_header = header_word;
    request(REQUEST_FRAME, 1'b0, '0, data_word);
  endtask

  task automatic access(logic write, logic [15:0] address, logic [31:0] data_word,
                        output logic [1:0] status, output logic [31:0] read_data);
    request(REQUEST_ACCESS, write, address, data_word);
    status = request_status;
    read_data = request_value;
  endtask

  task automatic burst();
    request(REQUEST_BURST, 1'b0, '0, '0);
  endtask

  task automatic write(logic [15:0] address, logic [31:0] value, output logic [1:0] status);
    request(REQUEST_WRITE, 1'b1, address, value);
    status = request_status;
  endtask

  task automatic read(logic [15:0] address, output logic [31:0] value, output logic [1:0] status);
    request(REQUEST_READ, 1'b0, address, '0);
    value = request_value;
    status = request_status;
  endtask

  task automatic outcome(output logic [1:0] result);
    request(REQUEST_OUTCOME, 1'b0, '0, '0);
    result = request_result;
  endtask

  task automatic write_core(logic [15:0] address, logic [31:0] value, output logic [1:0] result);
    request(REQUEST_WRITE_CORE, 1'b1, address, value);
    result = request_result;
  endtask

  task automatic read_core(logic [15:0] address, output logic [31:0] value, output logic [1:0] result);
    request(REQUEST_READ_CORE, 1'b0, address, '0);
    value = request_value;
    result = request_result;
  endtask

endmodule
