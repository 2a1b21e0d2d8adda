// Descriptor queue
module age_desc_queue (
  input  logic        clk,
  input  logic        rst_n,

  // Push from the fork
  input  logic        push,
  input  logic [27:0] push_data,
  output logic        full,
  output logic        filled,

  // Head for the reader
  output logic        head_valid,
  output logic [27:0] head_data,
  input  logic        pop
);

  logic [1:0]  out_count;
  logic [27:0] out_data [2];
  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic [6:0]  stored;
  logic        fetch_pending;
  logic [6:0]  total;
  logic        direct;
  logic        to_memory;
  logic        fetch;
  logic        incoming_valid;
  logic [27:0] incoming;
  logic [1:0]  kept;
  logic [27:0] memory_data;
  logic        entry_valid;
  logic [27:0] entry;
  logic [6:0]  total_next;

  // Register the push
  // A push is taken into a register first, so that the fork's late decision reaches flops
  // and not the macro's pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    entry <= push_data;
  end

  // Route the push
  // The memory has one port, so a push into it takes the cycle and the fetch waits.
  assign stored = write_pointer - read_pointer;
  assign direct = entry_valid && stored == 7'd0 && !fetch_pending && out_count != 2'd2;
  assign to_memory = entry_valid && !direct;
  assign fetch = !to_memory && stored != 7'd0 && (2'(out_count) + 2'(fetch_pending)) < 2'd2;

  age_ram_64x28 u_ram (
    .clk          (clk),
    .enable       (to_memory || fetch),
    .write_enable (to_memory),
    .address      (to_memory ? write_pointer[5:0] : read_pointer[5:0]),
    .write_data   (entry),
    .read_data    (memory_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      fetch_pending <= 1'b0;
    end else begin
      if (to_memory) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (fetch) begin
        read_pointer <= read_pointer + 7'd1;
      end
      fetch_pending <= fetch;
    end
  end

  // Fill the output register
  assign incoming_valid = direct || fetch_pending;
  assign incoming = direct ? entry : memory_data;
  assign kept = out_count - 2'(pop);
  assign head_valid = out_count != 2'd0;
  assign head_data = out_data[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count <= 2'd0;
    end else begin
      out_count <= kept + 2'(incoming_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      out_data[0] <= out_data[1];
    end
    if (incoming_valid && kept == 2'd0) begin
      out_data[0] <= incoming;
    end
    if (incoming_valid && kept == 2'd1) begin
      out_data[1] <= incoming;
    end
  end

  // Count entries, the registered push included
  assign total_next = total + 7'(entry_valid) - 7'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total <= 7'd0;
      full <= 1'b0;
      filled <= 1'b0;
    end else begin
      total <= total_next;
      full <= total >= 7'd61;
      filled <= total_next != 7'd0 || push;
    end
  end

endmodule
