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
  output logic [3:0][4:0]  entry_shift,
  output logic [3:0][7:0]  entry_step,

  // Write as done to the table
  output logic             table_write,
  output logic [7:0]       table_index
);

  logic             write_go;
  logic [7:0]       pending_index;
  logic [1:0]       issue_read;
  logic [1:0][7:0]  issue_address;
  logic [1:0]       issue_second;
  logic [1:0][7:0]  issue_step;
  logic [63:0]      issue_data;

  logic [3:0][41:0] held_base;
  logic [3:0][4:0]  held_shift;
  logic [3:0][7:0]  held_step;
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
  logic [1:0][4:0]  copy_shift;
  logic             pending_valid;
  logic [63:0]      pending_data;
  logic [2:0]       pending_wait;

  // Hold a write until both copies are free of reads
  // A write goes first only after eight cycles, or when the next write arrives, because each
  // read it displaces can cost its channel a beat.
  assign write_go = pending_valid && (read_request == 4'd0 || pending_wait == 3'd7 || write_valid);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_valid <= 1'b0;
    end else if (write_valid) begin
      pending_valid <= 1'b1;
    end else if (write_go) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      pending_index <= write_index;
      pending_data <= write_data;
      pending_wait <= 3'd0;
    end else if (pending_valid) begin
      pending_wait <= pending_wait + 3'd1;
    end
  end

  // Arbitrate each copy between its two channels
  // A write takes both copies for its cycle. Among reads, a beat past the head wins.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      first_wins[k] = read_request[2*k] && (!read_request[2*k+1]
                      || (read_urgent[2*k] && !read_urgent[2*k+1])
                      || (read_urgent[2*k] == read_urgent[2*k+1] && !turn[k]));
      read_grant[2*k] = !write_go && first_wins[k];
      read_grant[2*k+1] = !write_go && read_request[2*k+1] && !first_wins[k];
      copy_read[k] = !write_go && (read_request[2*k] || read_request[2*k+1]);
      copy_address[k] = write_go ? pending_index : (first_wins[k] ? read_context[2*k] : read_context[2*k+1]);
      copy_step[k] = first_wins[k] ? read_step[2*k] : read_step[2*k+1];
    end
  end

  // Register the decision, so the copies see it from flops a cycle later
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_write <= 1'b0;
      issue_read <= 2'b00;
    end else begin
      table_write <= write_go;
      issue_read <= copy_read;
    end
  end

  always_ff @(posedge clk) begin
    if (write_go) begin
      table_index <= pending_index;
      issue_data <= pending_data;
    end
    for (int k = 0; k < 2; k++) begin
      issue_address[k] <= copy_address[k];
      issue_second[k] <= !first_wins[k];
      issue_step[k] <= copy_step[k];
    end
  end

  // Table copies
  for (genvar k = 0; k < 2; k++) begin : g_copy
    age_ram_256x64 u_table (
      .clk          (clk),
      .enable       (table_write || issue_read[k]),
      .write_enable (table_write),
      .address      (issue_address[k]),
      .write_data   (issue_data),
      .read_data    (copy_data[k])
    );

    // Entry fields, the step shifted only at the landing port
    assign copy_base[k] = copy_data[k][47:6];
    assign copy_shift[k] = copy_data[k][62:58];
  end

  // Read tracking
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      turn <= 2'b00;
      return_valid <= 2'b00;
    end else begin
      for (int k = 0; k < 2; k++) begin
        return_valid[k] <= issue_read[k];
        if (copy_read[k]) begin
          turn[k] <= first_wins[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      return_second[k] <= issue_second[k];
      return_step[k] <= issue_step[k];
    end
  end

  // Held entries
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      returned[c] = return_valid[c/2] && return_second[c/2] == c[0];
      entry_base[c] = returned[c] ? copy_base[c/2] : held_base[c];
      entry_shift[c] = returned[c] ? copy_shift[c/2] : held_shift[c];
      entry_step[c] = returned[c] ? return_step[c/2] : held_step[c];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (returned[c]) begin
        held_base[c] <= copy_base[c/2];
        held_shift[c] <= copy_shift[c/2];
        held_step[c] <= return_step[c/2];
      end
    end
  end

endmodule
