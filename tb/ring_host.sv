module ring_host (
  input  logic       clk_ring,
  input  logic       rst_ring_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_valid,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_valid
);

  import buea_crx_tb_pkg::*;

  ring_run_t            out_runs [$];
  int              ready_edges = 0;       // edges since rst_ring_n rose, 0 in reset
  int              rejected_seen = 0;     // writes answered with the rejected bit
  bit              checking = 1'b0;       // off before the resets act

  logic            reset_between = 1'b0;
  logic            in_valid_history [2];
  int              ready_history [2];
  logic            optional_history [2];
  logic            run_in_reset = 1'b0;   // the current input run began before the node was ready
  ring_run_t            current_run;

  initial begin
    ring_in_data = 8'h00;
    ring_in_valid = 1'b0;
    in_valid_history = '{1'b0, 1'b0};
    ready_history = '{0, 0};
    optional_history = '{1'b0, 1'b0};
    current_run.length = 0;
  end

  always @(negedge rst_ring_n) begin
    reset_between = 1'b1;
  end

  // OUTPUT MONITOR
  // Every byte taken must leave exactly two edges later, and nothing may leave
  // while the node is in reset or in its first two edges after the release.
  always @(posedge clk_ring) begin
    int  ready_now;
    logic expected_valid;

    if (!rst_ring_n) begin
      ready_now = 0;
    end else if (reset_between || ready_edges == 0) begin
      ready_now = 1;
    end else begin
      ready_now = (ready_edges < 1000000) ? ready_edges + 1 : ready_edges;
    end
    reset_between = !rst_ring_n;

    // A run already under way when the node leaves reset may be forwarded from
    // its third edge on or dropped whole.
    if (ring_in_valid && !in_valid_history[0]) begin
      run_in_reset = ready_now < 3;
    end else if (ring_in_valid && ready_now < 3) begin
      run_in_reset = 1'b1;
    end
    expected_valid = in_valid_history[1] && ready_history[1] >= 3 && ready_now == ready_history[1] + 2;
    if (checking && optional_history[1] && ring_out_valid === 1'b0) begin
      expected_valid = 1'b0;
    end
    if (checking && ring_out_valid !== expected_valid) begin
      fail($sformatf("ring_out_valid %b, expected %b (byte in two edges earlier %b, edges since ring reset %0d)",
                     ring_out_valid, expected_valid, in_valid_history[1], ready_now));
    end
    if (checking && expected_valid && ring_out_valid === 1'b1 && $isunknown(ring_out_data)) begin
      fail("ring_out_data unknown while valid");
    end

    // runs of output bytes
    if (ring_out_valid === 1'b1) begin
      if (current_run.length < 16) begin
        current_run.bytes[current_run.length] = ring_out_data;
      end
      current_run.length++;
    end else if (current_run.length > 0) begin
      out_runs.push_back(current_run);
      current_run.length = 0;
    end

    in_valid_history[1] = in_valid_history[0];
    ready_history[1] = ready_history[0];
    optional_history[1] = optional_history[0];
    optional_history[0] = ring_in_valid && run_in_reset;
    in_valid_history[0] = ring_in_valid;
    ready_history[0] = ready_now;
    ready_edges <= ready_now;
  end

  // BYTE DRIVER
  task automatic wait_edges(int count);
    repeat (count) @(posedge clk_ring);
  endtask

  // Returns once a byte driven at the next edge is taken by the node.
  task automatic wait_node_ready();
    @(posedge clk_ring);
    while (!(rst_ring_n && ready_edges >= 1)) begin
      @(posedge clk_ring);
    end
  endtask

  // Drives one run of bytes, the first taken at the edge after the current one.
  // Inputs change 1 ns after an edge because a procedural nonblocking
  // assignment is not deferred in this simulator.
  task automatic drive_run(input logic [7:0] bytes [$]);
    foreach (bytes[index]) begin
      #1ns;
      ring_in_valid = 1'b1;
      ring_in_data = bytes[index];
      @(posedge clk_ring);
    end
    #1ns;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  endtask

  task automatic flush_runs();
    out_runs.delete();
  endtask

  // Waits for the output run of a run just driven.
  task automatic collect_run(output ring_run_t run, output bit found);
    found = 1'b0;
    for (int wait_count = 0; wait_count < 8; wait_count++) begin
      if (out_runs.size() > 0) begin
        run = out_runs.pop_front();
        found = 1'b1;
        return;
      end
      @(posedge clk_ring);
    end
  endtask

  // REGISTER ACCESS
  // One process performs every access, so each call site stays small.
  typedef enum int {ACCESS_READ, ACCESS_WRITE, ACCESS_EXPECT, ACCESS_WRITE_ACCEPTED} access_t;

  access_t     request_kind;
  logic [15:0] request_address;
  logic [31:0] request_data;
  string       request_message;
  int          request_count = 0;
  int          served_count = 0;
  logic [31:0] result_data;
  bit          result_rejected;

  initial begin
    forever begin
      logic [7:0] packet [7];
      logic [7:0] answer [7];
      logic [7:0] bytes [$];
      ring_run_t  run;
      bit         found;
      bit         write;

      wait (request_count != served_count);
      write = request_kind == ACCESS_WRITE || request_kind == ACCESS_WRITE_ACCEPTED;
      packet_of(packet, ring_header(write, 0, 0, 0), request_address, write ? request_data : 32'hA5C3_5A3C);
      bytes = {};
      foreach (packet[index]) begin
        bytes.push_back(packet[index]);
      end
      wait_node_ready();
      out_runs.delete();
      drive_run(bytes);
      collect_run(run, found);
      result_data = 32'h0;
      result_rejected = 1'b0;
      if (!found || run.length != 7) begin
        fail($sformatf("%s of %04h answered with %0d bytes", write ? "write" : "read", request_address,
                       found ? run.length : 0));
      end else begin
        for (int index = 0; index < 7; index++) begin
          answer[index] = run.bytes[index];
        end
        if (write) begin
          check_write_answer(packet, answer, result_rejected);
          if (result_rejected && request_kind == ACCESS_WRITE_ACCEPTED) begin
            fail($sformatf("write %04h <- %08h rejected", request_address, request_data));
          end
        end else begin
          if (answer[0] !== 8'h40 || answer[1] !== packet[1] || answer[2] !== packet[2]) begin
            fail($sformatf("read %04h answered with %02h %02h %02h", request_address, answer[0], answer[1],
                           answer[2]));
          end
          result_data = {answer[3], answer[4], answer[5], answer[6]};
          if ($isunknown(result_data)) begin
            fail($sformatf("read %04h returned unknown bits", request_address));
          end
          if (request_kind == ACCESS_EXPECT && result_data !== request_data) begin
            fail($sformatf("%s: register %04h reads %08h, expected %08h", request_message, request_address,
                           result_data, request_data));
          end
        end
      end
      served_count++;
    end
  end

  task automatic access(access_t kind, logic [15:0] address, logic [31:0] data, string message);
    request_kind = kind;
    request_address = address;
    request_data = data;
    request_message = message;
    request_count++;
    wait (served_count == request_count);
  endtask

  function automatic void check_write_answer(input logic [7:0] packet [7], input logic [7:0] answer [7],
                                             output bit rejected);
    rejected = answer[0][5];
    if (rejected) begin
      rejected_seen++;
    end
    if (answer[0][7:6] != 2'b11 || answer[0][4:0] != 5'd0) begin
      fail($sformatf("write %02h%02h answered with header %02h", packet[1], packet[2], answer[0]));
    end
    for (int index = 1; index < 7; index++) begin
      if (answer[index] !== packet[index]) begin
        fail($sformatf("write %02h%02h byte %0d left as %02h, sent %02h",
                       packet[1], packet[2], index, answer[index], packet[index]));
      end
    end
  endfunction

  // Served write at hop 0. Reports whether the node rejected it.
  task automatic write_register(input logic [15:0] address, input logic [31:0] data, output bit rejected);
    access(ACCESS_WRITE, address, data, "");
    rejected = result_rejected;
  endtask

  task automatic write_accepted(input logic [15:0] address, input logic [31:0] data);
    access(ACCESS_WRITE_ACCEPTED, address, data, "");
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    access(ACCESS_READ, address, 32'h0, "");
    data = result_data;
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string what);
    access(ACCESS_EXPECT, address, expected, what);
  endtask

  // Writes at the shortest legal spacing, one idle cycle between packets.
  task automatic write_burst(input logic [15:0] addresses [$], input logic [31:0] values [$]);
    int count;

    count = addresses.size();
    wait_node_ready();
    fork
      begin
        for (int index = 0; index < count; index++) begin
          logic [7:0] packet [7];
          logic [7:0] bytes [$];

          packet_of(packet, ring_header(1, 0, 0, 0), addresses[index], values[index]);
          bytes = {};
          foreach (packet[byte_index]) begin
            bytes.push_back(packet[byte_index]);
          end
          drive_run(bytes);
          @(posedge clk_ring);
        end
      end
      begin
        for (int index = 0; index < count; index++) begin
          logic [7:0] packet [7];
          logic [7:0] answer [7];
          ring_run_t       run;
          bit         rejected;
          int         waited;

          waited = 0;
          while (out_runs.size() == 0 && waited < 40) begin
            @(posedge clk_ring);
            waited++;
          end
          if (out_runs.size() == 0) begin
            fail($sformatf("burst write %0d of %0d got no answer", index, count));
            break;
          end
          run = out_runs.pop_front();
          packet_of(packet, ring_header(1, 0, 0, 0), addresses[index], values[index]);
          if (run.length != 7) begin
            fail($sformatf("burst write %0d answered with %0d bytes", index, run.length));
            continue;
          end
          for (int byte_index = 0; byte_index < 7; byte_index++) begin
            answer[byte_index] = run.bytes[byte_index];
          end
          check_write_answer(packet, answer, rejected);
          if (rejected) begin
            fail($sformatf("burst write %04h <- %08h rejected", addresses[index], values[index]));
          end
        end
      end
    join
  endtask

endmodule
