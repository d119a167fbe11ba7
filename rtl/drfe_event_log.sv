// Event log macro with its entry write and register read ports.
module drfe_event_log (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        log_write,
  input  logic [7:0]  log_address,
  input  logic [63:0] log_data,
  input  logic        read_request,
  input  logic [7:0]  read_address,
  output logic        read_valid,
  output logic [63:0] read_data
);

  // READ HELD BEHIND A WRITE
  // An entry write and a read in one cycle: the write goes first and the
  // read follows in the next cycle.
  logic       read_waiting;
  logic [7:0] waiting_address;
  logic       read_now;

  assign read_now = (read_request || read_waiting) && !log_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_waiting <= 1'b0;
    end else begin
      read_waiting <= (read_request || read_waiting) && log_write;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_address <= '0;
    end else if (read_request) begin
      waiting_address <= read_address;
    end
  end

  // MACRO INPUT REGISTERS
  logic        macro_enable;
  logic        macro_write;
  logic        macro_read;
  logic [7:0]  macro_address;
  logic [63:0] macro_data;
  logic [63:0] macro_read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
      macro_read <= 1'b0;
    end else begin
      macro_enable <= log_write || read_now;
      macro_write <= log_write;
      macro_read <= read_now;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_address <= '0;
    end else if (log_write || read_now) begin
      macro_address <= log_write ? log_address : (read_waiting ? waiting_address : read_address);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_data <= '0;
    end else if (log_write) begin
      macro_data <= log_data;
    end
  end

  drfe_sram_1p_256x64 sram (
    .clk          (clk),
    .enable       (macro_enable),
    .write_enable (macro_write),
    .read_enable  (macro_read),
    .address      (macro_address),
    .write_data   (macro_data),
    .read_data    (macro_read_data)
  );

  // READ CAPTURE AT THE MACRO PINS
  logic read_access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_access <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_access <= macro_read;
      read_valid <= read_access;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (read_access) begin
      read_data <= macro_read_data;
    end
  end

endmodule
