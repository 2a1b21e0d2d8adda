// Context table

module age_context (
  input  logic             clk,
  input  logic             reset_n,

  // Configuration write
  input  logic             write_valid,
  input  logic [7:0]       write_index,
  input  logic [63:0]      write_data,

  // Table reads, urgent for a beat past the head
  input  logic [3:0]       read_request,
  input  logic [3:0]       read_urgent,
  input  logic [3:0][7:0]  read_context,
  input  logic [3:0][7:0]  read_step,
  output logic [3:0]       read_grant,

  // Entry for the beat entering each pair buffer
  output logic [3:0][41:0] entry_base,
  output logic [3:0][38:0] entry_shifted
);

  logic [3:0][41:0] held_base;
  logic [3:0][38:0] held_shifted;
  logic [3:0]       returned;

  logic [1:0]       turn;
  logic [1:0]       first_wins;
  logic [1:0]       copy_read;
  logic [1:0][7:0]  copy_address;
  logic [1:0][7:0]  copy_step;
  logic [1:0]       return_valid;
  logic [1:0]       return_second;
  logic [1:0][7:0]  return_step;
  logic [1:0][63:0] copy_data;
  logic [1:0][41:0] copy_base;
  logic [1:0][38:0] copy_shifted;

  // Arbitrate each copy between its two channels
  // A write takes both copies for its cycle. Among reads, a beat past the head wins.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      first_wins[k] = read_request[2*k] && (!read_request[2*k+1]
                      || (read_urgent[2*k] && !read_urgent[2*k+1])
                      || (read_urgent[2*k] == read_urgent[2*k+1] && !turn[k]));
      read_grant[2*k] = !write_valid && first_wins[k];
      read_grant[2*k+1] = !write_valid && read_request[2*k+1] && !first_wins[k];
      copy_read[k] = !write_valid && (read_request[2*k] || read_request[2*k+1]);
      copy_address[k] = write_valid ? write_index : (first_wins[k] ? read_context[2*k] : read_context[2*k+1]);
      copy_step[k] = first_wins[k] ? read_step[2*k] : read_step[2*k+1];
    end
  end

  // Table copies
  for (genvar k = 0; k < 2; k++) begin : g_copy
    age_ram_256x64 u_table (
      .clk          (clk),
      .enable       (write_valid || read_request[2*k] || read_request[2*k+1]),
      .write_enable (write_valid),
      .address      (copy_address[k]),
      .write_data   (write_data),
      .read_data    (copy_data[k])
    );

    // Shift the step as the entry arrives
    assign copy_base[k] = copy_data[k][47:6];
    assign copy_shifted[k] = 39'(return_step[k]) << copy_data[k][62:58];
  end

  // Read tracking
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      turn <= 2'b00;
      return_valid <= 2'b00;
    end else begin
      for (int k = 0; k < 2; k++) begin
        return_valid[k] <= copy_read[k];
        if (copy_read[k]) begin
          turn[k] <= first_wins[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      return_second[k] <= !first_wins[k];
      return_step[k] <= copy_step[k];
    end
  end

  // Held entries
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      returned[c] = return_valid[c/2] && return_second[c/2] == c[0];
      entry_base[c] = returned[c] ? copy_base[c/2] : held_base[c];
      entry_shifted[c] = returned[c] ? copy_shifted[c/2] : held_shifted[c];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (returned[c]) begin
        held_base[c] <= copy_base[c/2];
        held_shifted[c] <= copy_shifted[c/2];
      end
    end
  end

endmodule
