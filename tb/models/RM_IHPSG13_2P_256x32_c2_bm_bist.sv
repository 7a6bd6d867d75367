module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  localparam int WORDS = 256;
  localparam int WIDTH = 32;

  logic [WIDTH-1:0] memory [0:WORDS-1];
  logic [WIDTH-1:0] read_data_a;
  logic [WIDTH-1:0] read_data_b;

  // PIN SELECTION
  // Each port's BIST pins replace all of its functional pins, the clock included, while its BIST_EN is high.
  wire             clock_a = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire             enable_a = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire             write_a = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire             read_a = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0]       address_a = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [WIDTH-1:0] write_data_a = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [WIDTH-1:0] bit_mask_a = A_BIST_EN ? A_BIST_BM : A_BM;
  wire [WIDTH-1:0] merged_a = (memory[address_a] & ~bit_mask_a) | (write_data_a & bit_mask_a);

  wire             clock_b = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire             enable_b = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire             write_b = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire             read_b = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [7:0]       address_b = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [WIDTH-1:0] write_data_b = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [WIDTH-1:0] bit_mask_b = B_BIST_EN ? B_BIST_BM : B_BM;
  wire [WIDTH-1:0] merged_b = (memory[address_b] & ~bit_mask_b) | (write_data_b & bit_mask_b);

  // FAULT HOOK
  // With +sram_fault=TEXT, the instance whose path contains TEXT holds one cell stuck. With
  // +sram_fault_port_b=TEXT, the cell of the instance named stays sound and only port B's read of it returns the
  // stuck bit, so a BIST that leaves port B untested passes. Only letters and digits are compared.
  bit fault_in_cell;
  bit fault_on_b;
  int fault_address = WORDS - 6;
  int fault_bit = WIDTH - 1;
  bit fault_value = 1'b1;

  function automatic string name_letters(input string text);
    string result = "";
    for (int i = 0; i < text.len(); i++) begin
      if ((text[i] >= "a" && text[i] <= "z") || (text[i] >= "A" && text[i] <= "Z")
          || (text[i] >= "0" && text[i] <= "9")) begin
        result = {result, text.substr(i, i)};
      end
    end
    return result;
  endfunction

  function automatic bit contains(input string text, input string part);
    if (part.len() == 0 || part.len() > text.len()) begin
      return 1'b0;
    end
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin : fault_setup
    string path;
    string fault_text;
    int value;
    fault_in_cell = 1'b0;
    fault_on_b = 1'b0;
    path = name_letters($sformatf("%m"));
    if ($value$plusargs("sram_fault=%s", fault_text)) begin
      fault_in_cell = contains(path, name_letters(fault_text));
    end
    if ($value$plusargs("sram_fault_port_b=%s", fault_text)) begin
      fault_on_b = contains(path, name_letters(fault_text));
    end
    if (fault_in_cell || fault_on_b) begin
      if ($value$plusargs("sram_fault_address=%d", value)) fault_address = value % WORDS;
      if ($value$plusargs("sram_fault_bit=%d", value)) fault_bit = value % WIDTH;
      if ($value$plusargs("sram_fault_value=%d", value)) fault_value = value[0];
      $display("sram fault: %m word %0d bit %0d stuck at %0d %s", fault_address, fault_bit, fault_value,
               fault_place(fault_in_cell));
    end
  end

  function automatic string fault_place(input bit in_cell);
    if (in_cell) return "in the cell";
    return "on port B reads";
  endfunction

  function automatic logic [WIDTH-1:0] with_fault(input logic [WIDTH-1:0] word, input logic [7:0] word_address,
                                                  input bit applies);
    logic [WIDTH-1:0] result = word;
    if (applies && word_address == fault_address) begin
      result[fault_bit] = fault_value;
    end
    return result;
  endfunction

  // PORT A
  int memory_index;

  initial begin
    memory_index = mb_memory_log::memory_number($sformatf("%m"));
  end

  always @(posedge clock_a) begin
    if (enable_a && write_a) begin
      memory[address_a] <= with_fault(merged_a, address_a, fault_in_cell);
      if (read_a) begin
        read_data_a <= with_fault(merged_a, address_a, fault_in_cell);
      end
      mb_memory_log::note(memory_index, 1'b0, 1'b1, merged_a == '0, address_a);
    end else if (enable_a && read_a) begin
      read_data_a <= with_fault(memory[address_a], address_a, fault_in_cell);
      mb_memory_log::note(memory_index, 1'b0, 1'b0, 1'b0, address_a);
    end
  end

  // PORT B
  // Both ports write with nonblocking assignments, so a read on one port in the cycle of a write to the same
  // word on the other returns the old word, as in the kit's model.
  always @(posedge clock_b) begin
    if (enable_b && write_b) begin
      memory[address_b] <= with_fault(merged_b, address_b, fault_in_cell);
      if (read_b) begin
        read_data_b <= with_fault(merged_b, address_b, fault_in_cell || fault_on_b);
      end
      mb_memory_log::note(memory_index, 1'b1, 1'b1, merged_b == '0, address_b);
    end else if (enable_b && read_b) begin
      read_data_b <= with_fault(memory[address_b], address_b, fault_in_cell || fault_on_b);
      mb_memory_log::note(memory_index, 1'b1, 1'b0, 1'b0, address_b);
    end
  end

  assign A_DOUT = read_data_a;
  assign B_DOUT = read_data_b;

endmodule
