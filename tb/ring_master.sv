`timescale 1ns/1ps

// Register ring master for one node, with a checker of every forwarded byte
module ring_master (
  input  logic       ring_clk,
  input  logic [7:0] ring_out,
  output logic       ring_rst_n,
  output logic [7:0] ring_in
);

  localparam bit [1:0] OP_WRITE = 2'b00;
  localparam bit [1:0] OP_READ = 2'b01;
  localparam bit [1:0] OP_DATA = 2'b10;
  localparam bit [1:0] OP_REFUSED = 2'b11;

  // Frame being sent
  bit [7:0]  frame_bytes [6];
  bit        frame_pending = 0;
  int        frame_position = -1;
  bit        frame_done = 0;
  bit        frame_aborted = 0;
  bit [7:0]  returned [6];
  bit        frame_ctrl = 0;

  // Previous byte
  bit        last_checked = 0;
  int        last_position = -1;
  bit [7:0]  last_byte = 0;
  bit        target = 0;
  bit [1:0]  target_op = 0;
  bit        accepted = 0;

  // Reset pin, synchronized two edges late
  int        reset_left = 8;
  bit        pin_low_history [2] = '{1'b1, 1'b1};
  bit        reset_valid = 0;
  int        cycle = 0;
  bit        rst_now = 1;
  bit        rst_previous = 1;

  bit        idle_pattern = 0;
  int        retry_gap = 2;
  int        checks = 0;
  int        errors = 0;
  int        ctrl_writes = 0;
  bit [31:0] ctrl_word = 0;

  // Ring edge that raises the request of the last CACHE_CTRL write
  int        ctrl_requests = 0;
  realtime   ctrl_request_ns = 0;
  int        request_edges_left = 0;

  // Ring edge that raises the request of the last read
  bit        frame_read = 0;
  int        read_requests = 0;
  realtime   read_request_ns = 0;
  int        read_edges_left = 0;

  initial begin
    ring_rst_n = 0;
    ring_in = 8'h00;
  end

  function automatic bit [7:0] idle_byte();
    if (!idle_pattern)
      return 8'h00;
    return {1'b0, 7'(cycle * 37)};
  endfunction

  function automatic void report(string message);
    errors++;
    $display("ERROR ring cycle %0d: %s", cycle, message);
  endfunction

  // Check of the forwarded byte
  function automatic void check_returned();
    bit [7:0] expected;
    bit [7:0] header;
    if (rst_previous) begin
      if (reset_valid) begin
        checks++;
        if (ring_out !== 8'h00)
          report($sformatf("ring_out %h during ring reset", ring_out));
      end
      return;
    end
    if (!last_checked)
      return;
    checks++;
    if (last_position < 0) begin
      if (ring_out !== last_byte)
        report($sformatf("idle byte %h came back as %h", last_byte, ring_out));
      return;
    end
    returned[last_position] = ring_out;
    case (last_position)
      0: begin
        header = last_byte;
        target = 0;
        accepted = 0;
        if (header[4])
          expected = header;
        else if (header[3:0] != 0)
          expected = {header[7:4], header[3:0] - 4'd1};
        else begin
          target = 1;
          target_op = header[6:5];
          expected = {1'b1, header[6:5], 1'b1, 4'd0};
        end
        if (target && (target_op == OP_WRITE || target_op == OP_READ) && ring_out === {1'b1, OP_REFUSED, 1'b1, 4'd0})
          accepted = 0;
        else if (ring_out !== expected)
          report($sformatf("header %h came back as %h, expected %h", header, ring_out, expected));
        else
          accepted = target;
      end
      1: begin
        if (target && target_op == OP_DATA) begin
          if (ring_out[7:1] !== 7'd0)
            report($sformatf("read-data flag byte %h", ring_out));
        end else if (ring_out !== last_byte)
          report($sformatf("address byte %h came back as %h", last_byte, ring_out));
      end
      default: begin
        if (!(target && target_op == OP_DATA) && ring_out !== last_byte)
          report($sformatf("data byte %0d %h came back as %h", last_position - 2, last_byte, ring_out));
        if (last_position == 5)
          frame_done = 1;
      end
    endcase
  endfunction

  always @(negedge ring_clk) begin
    bit pin_low;
    cycle++;
    rst_previous = rst_now;
    rst_now = pin_low_history[1];
    if (rst_now && cycle > 3)
      reset_valid = 1;

    check_returned();

    // Reset pin
    pin_low = reset_left > 0;
    if (reset_left > 0)
      reset_left--;
    ring_rst_n = !pin_low;

    // A reset ends the frame in progress. Bytes sent before it has acted go unchecked, because the node
    // may still take them as part of that frame.
    if (pin_low || rst_now) begin
      if (frame_position >= 0 || (frame_pending && !frame_done) || (last_position >= 0 && !frame_done)) begin
        frame_aborted = 1;
        frame_done = 1;
        frame_position = -1;
        frame_pending = 0;
      end
      ring_in = 8'h00;
      request_edges_left = 0;
      read_edges_left = 0;
      last_checked = 0;
      last_position = -1;
      last_byte = 8'h00;
    end else begin
      if (frame_position < 0 && frame_pending && !frame_done) begin
        frame_position = 0;
        frame_pending = 0;
      end
      if (frame_position >= 0) begin
        ring_in = frame_bytes[frame_position];
        last_position = frame_position;
        // A CACHE_CTRL write counts from its first data byte, so that one cut short by a ring reset
        // still opens a window.
        if (frame_position == 2 && frame_ctrl && accepted) begin
          ctrl_writes++;
          ctrl_word = {frame_bytes[5], frame_bytes[4], frame_bytes[3], frame_bytes[2]};
        end
        // The node takes the last byte at the next rising edge and raises its request one edge later.
        if (frame_position == 5 && frame_ctrl && accepted)
          request_edges_left = 2;
        if (frame_position == 5 && frame_read && accepted)
          read_edges_left = 2;
        frame_position = frame_position == 5 ? -1 : frame_position + 1;
      end else begin
        ring_in = idle_byte();
        last_position = -1;
      end
      last_byte = ring_in;
      last_checked = reset_valid;
    end

    pin_low_history[1] = pin_low_history[0];
    pin_low_history[0] = pin_low;
  end

  always @(posedge ring_clk) begin
    if (request_edges_left > 0) begin
      request_edges_left--;
      if (request_edges_left == 0) begin
        ctrl_request_ns = $realtime;
        ctrl_requests++;
      end
    end
    if (read_edges_left > 0) begin
      read_edges_left--;
      if (read_edges_left == 0) begin
        read_request_ns = $realtime;
        read_requests++;
      end
    end
  end

  // Tasks start at a rising edge so that the process above picks them up at the next falling one.

  task automatic pulse_reset(input int cycles);
    @(posedge ring_clk);
    reset_left = cycles;
  endtask

  // From a core edge, the pin falls at the next falling edge of the ring clock.
  task automatic pulse_reset_next(input int cycles);
    reset_left = cycles;
  endtask

  // Returns at the rising edge after the pin release, so that a frame started now has its header in
  // the first cycle out of reset.
  task automatic wait_out_of_reset();
    do
      @(posedge ring_clk);
    while (reset_left > 0 || pin_low_history[0]);
  endtask

  task automatic transfer(input bit [7:0] header, input bit [7:0] address, input bit [31:0] data,
                          output bit aborted, output bit [7:0] header_back, output bit [7:0] address_back,
                          output bit [31:0] data_back);
    @(posedge ring_clk);
    frame_bytes[0] = header;
    frame_bytes[1] = address;
    frame_bytes[2] = data[7:0];
    frame_bytes[3] = data[15:8];
    frame_bytes[4] = data[23:16];
    frame_bytes[5] = data[31:24];
    frame_ctrl = header[6:5] == OP_WRITE && header[4] == 0 && header[3:0] == 0 && address == 8'h02;
    frame_read = header[6:5] == OP_READ && header[4] == 0 && header[3:0] == 0;
    frame_aborted = 0;
    frame_done = 0;
    frame_pending = 1;
    do
      @(posedge ring_clk);
    while (!frame_done);
    aborted = frame_aborted;
    header_back = returned[0];
    address_back = returned[1];
    data_back = {returned[5], returned[4], returned[3], returned[2]};
    frame_ctrl = 0;
    frame_read = 0;
  endtask

  // Status 0 done, 1 ended by a ring reset
  task automatic write_register(input bit [7:0] address, input bit [31:0] data, output int status);
    bit aborted;
    bit [7:0] header_back;
    bit [7:0] address_back;
    bit [31:0] data_back;
    for (int attempt = 0; attempt < 200; attempt++) begin
      transfer({1'b1, OP_WRITE, 1'b0, 4'd0}, address, data, aborted, header_back, address_back, data_back);
      if (aborted) begin
        status = 1;
        return;
      end
      if (header_back[6:5] == OP_WRITE) begin
        status = 0;
        return;
      end
      repeat (retry_gap) @(posedge ring_clk);
    end
    report($sformatf("write of register %h refused 200 times", address));
    status = 2;
  endtask

  task automatic request_read(input bit [7:0] address, output int status);
    bit aborted;
    bit [7:0] header_back;
    bit [7:0] address_back;
    bit [31:0] data_back;
    for (int attempt = 0; attempt < 200; attempt++) begin
      transfer({1'b1, OP_READ, 1'b0, 4'd0}, address, 32'd0, aborted, header_back, address_back, data_back);
      if (aborted) begin
        status = 1;
        return;
      end
      if (header_back[6:5] == OP_READ) begin
        status = 0;
        return;
      end
      repeat (retry_gap) @(posedge ring_clk);
    end
    report($sformatf("read of register %h refused 200 times", address));
    status = 2;
  endtask

  task automatic fetch_read_data(output bit valid, output bit [31:0] data, output int status);
    bit aborted;
    bit [7:0] header_back;
    bit [7:0] address_back;
    transfer({1'b1, OP_DATA, 1'b0, 4'd0}, 8'h00, 32'h0, aborted, header_back, address_back, data);
    valid = address_back[0];
    status = aborted ? 1 : 0;
  endtask

  task automatic read_register(input bit [7:0] address, output bit [31:0] data, output int status);
    bit valid;
    request_read(address, status);
    if (status != 0)
      return;
    for (int poll = 0; poll < 200; poll++) begin
      fetch_read_data(valid, data, status);
      if (status != 0 || valid)
        return;
    end
    report($sformatf("read of register %h never completed", address));
    status = 2;
  endtask

  // Frames for other nodes
  task automatic pass_frame(input int hop, input bit done, input bit [1:0] op, input bit [7:0] address, input bit [31:0] data);
    bit aborted;
    bit [7:0] header_back;
    bit [7:0] address_back;
    bit [31:0] data_back;
    transfer({1'b1, op, done, 4'(hop)}, address, data, aborted, header_back, address_back, data_back);
  endtask

endmodule
