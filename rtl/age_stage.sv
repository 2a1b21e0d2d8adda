// Staging buffer
module age_stage (
  input  logic         clk,
  input  logic         rst_n,

  // Write from the fork
  input  logic         write,
  input  logic [255:0] write_data,
  input  logic         write_bad,
  input  logic         need_forward,
  input  logic         need_landing,
  output logic [7:0]   write_pointer,
  output logic         full,

  // Readers
  input  logic         forward_request,
  input  logic [7:0]   forward_address,
  output logic         forward_grant,
  input  logic         landing_request,
  input  logic [7:0]   landing_address,
  output logic         landing_grant,

  // Read data, the cycle after a grant
  output logic [255:0] read_data,
  output logic         read_bad
);

  logic [7:0]   free_pointer;
  logic [127:0] needed_forward;
  logic [127:0] needed_landing;
  logic [127:0] bad;
  logic [7:0]   occupancy;
  logic         release_entry;
  logic         head_done;
  logic         next_done;
  logic [7:0]   forward_distance;
  logic [7:0]   landing_distance;
  logic         same_beat;
  logic         forward_older;
  logic         read_enable;
  logic [6:0]   read_address;

  // Free space in order behind both readers
  // The test runs a cycle ahead on the oldest entry and the one behind it, because an entry that
  // no reader needs stays so until it is written again, so a release may lag but is never wrong.
  assign occupancy = write_pointer - free_pointer;
  assign head_done = occupancy >= 8'd1 && !needed_forward[free_pointer[6:0]]
                     && !needed_landing[free_pointer[6:0]];
  assign next_done = occupancy >= 8'd2 && !needed_forward[7'(free_pointer[6:0] + 7'd1)]
                     && !needed_landing[7'(free_pointer[6:0] + 7'd1)];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_entry <= 1'b0;
    end else begin
      release_entry <= release_entry ? next_done : head_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      free_pointer <= 8'd0;
      full <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (release_entry) begin
        free_pointer <= free_pointer + 8'd1;
      end
      full <= occupancy >= 8'd127;
    end
  end

  // Arbitrate the read port
  // One read serves both readers on the same beat. Otherwise the reader with the older beat wins,
  // because it frees space, so that two readers never settle on alternate reads.
  assign forward_distance = forward_address - free_pointer;
  assign landing_distance = landing_address - free_pointer;
  assign same_beat = forward_address == landing_address;
  assign forward_older = forward_distance < landing_distance;
  assign forward_grant = forward_request && (!landing_request || same_beat || forward_older);
  assign landing_grant = landing_request && (!forward_request || same_beat || !forward_older);
  assign read_enable = forward_grant || landing_grant;
  assign read_address = forward_grant ? forward_address[6:0] : landing_address[6:0];

  // Track the readers each entry waits for
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      needed_forward <= '0;
      needed_landing <= '0;
    end else begin
      for (int i = 0; i < 128; i++) begin
        if (write && write_pointer[6:0] == 7'(i)) begin
          needed_forward[i] <= need_forward;
          needed_landing[i] <= need_landing;
        end else begin
          if (forward_grant && forward_address[6:0] == 7'(i)) begin
            needed_forward[i] <= 1'b0;
          end
          if (landing_grant && landing_address[6:0] == 7'(i)) begin
            needed_landing[i] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      bad[write_pointer[6:0]] <= write_bad;
    end
  end

  // Read the bad flag of both candidates
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_bad <= forward_grant ? bad[forward_address[6:0]] : bad[landing_address[6:0]];
    end
  end

  // Store 64 bits in each macro
  for (genvar m = 0; m < 4; m++) begin : g_macro
    age_ram_regfile_128x64 u_ram (
      .clk           (clk),
      .write_enable  (write),
      .write_address (write_pointer[6:0]),
      .write_data    (write_data[64*m +: 64]),
      .write_mask    ({64{1'b1}}),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[64*m +: 64])
    );
  end

endmodule
