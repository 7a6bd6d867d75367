// ACCESS LOG
// Every memory model reports its accesses here, so that the bench can check their order and number without a
// reference into the design. This file is compiled ahead of the other model and of the bench.
package mb_memory_log;

  localparam int MEMORIES = 12;   // banks 0 to 8, frame buffer, projection memory, transform memory

  typedef struct packed {
    logic [3:0] memory;
    logic       port_b;
    logic       write;
    logic       zero;           // a write of an all-zero word
    logic [9:0] address;
  } access_t;

  bit      recording = 1'b0;
  access_t accesses [$];
  int      reads [MEMORIES][2] = '{default: '{default: 0}};
  int      writes [MEMORIES][2] = '{default: '{default: 0}};

  // The memory that an instance path names, numbered as the bits of BIST_FLAGS, else -1. Only lower-case
  // letters and digits are compared, so that g_bank[3] and a netlist's g_bank_3_ both name bank 3.
  function automatic int memory_number(input string path);
    string plain = "";
    int    number = -1;
    for (int i = 0; i < path.len(); i++) begin
      if ((path[i] >= "a" && path[i] <= "z") || (path[i] >= "0" && path[i] <= "9")) begin
        plain = {plain, path.substr(i, i)};
      end
    end
    for (int i = 0; i + 5 < plain.len(); i++) begin
      if (plain.substr(i, i + 4) == "gbank" && plain[i + 5] >= "0" && plain[i + 5] <= "8") begin
        number = int'(plain[i + 5]) - int'("0");
      end
    end
    for (int i = 0; i + 6 <= plain.len(); i++) begin
      if (plain.substr(i, i + 5) == "ufbmem") number = 9;
    end
    for (int i = 0; i + 8 <= plain.len(); i++) begin
      if (plain.substr(i, i + 7) == "uprojmem") number = 10;
    end
    for (int i = 0; i + 7 <= plain.len(); i++) begin
      if (plain.substr(i, i + 6) == "ufftmem") number = 11;
    end
    return number;
  endfunction

  function automatic void note(input int memory, input bit port_b, input bit write, input bit zero,
                               input int address);
    if (memory < 0) return;
    if (write) begin
      writes[memory][port_b]++;
    end else begin
      reads[memory][port_b]++;
    end
    if (recording) begin
      accesses.push_back('{memory: 4'(memory), port_b: port_b, write: write, zero: zero, address: 10'(address)});
    end
  endfunction

endpackage

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  localparam int WORDS = 1024;
  localparam int WIDTH = 64;

  logic [WIDTH-1:0] memory [0:WORDS-1];
  logic [WIDTH-1:0] read_data;

  // PIN SELECTION
  // The BIST pins replace every functional pin, the clock included, while A_BIST_EN is high.
  wire             clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire             enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire             write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire             read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [9:0]       address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [WIDTH-1:0] write_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [WIDTH-1:0] bit_mask = A_BIST_EN ? A_BIST_BM : A_BM;
  wire [WIDTH-1:0] merged = (memory[address] & ~bit_mask) | (write_data & bit_mask);

  // FAULT HOOK
  // With +sram_fault=TEXT, the instance whose path contains TEXT holds one cell stuck. Only letters and digits
  // are compared, so that g_bank[3] also names bank 3 in a netlist that spells it g_bank_3_.
  bit fault_armed;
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
    string fault_text;
    int value;
    fault_armed = 1'b0;
    if ($value$plusargs("sram_fault=%s", fault_text)) begin
      if (contains(name_letters($sformatf("%m")), name_letters(fault_text))) begin
        if ($value$plusargs("sram_fault_address=%d", value)) fault_address = value % WORDS;
        if ($value$plusargs("sram_fault_bit=%d", value)) fault_bit = value % WIDTH;
        if ($value$plusargs("sram_fault_value=%d", value)) fault_value = value[0];
        fault_armed = 1'b1;
        $display("sram fault: %m word %0d bit %0d stuck at %0d", fault_address, fault_bit, fault_value);
      end
    end
  end

  function automatic logic [WIDTH-1:0] with_fault(input logic [WIDTH-1:0] word, input logic [9:0] word_address);
    logic [WIDTH-1:0] result = word;
    if (fault_armed && word_address == fault_address) begin
      result[fault_bit] = fault_value;
    end
    return result;
  endfunction

  // ACCESS
  // A write with REN high also returns the written word, as in the kit's model.
  int memory_index;

  initial begin
    memory_index = mb_memory_log::memory_number($sformatf("%m"));
  end

  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= with_fault(merged, address);
      if (read) begin
        read_data <= with_fault(merged, address);
      end
      mb_memory_log::note(memory_index, 1'b0, 1'b1, merged == '0, address);
    end else if (enable && read) begin
      read_data <= with_fault(memory[address], address);
      mb_memory_log::note(memory_index, 1'b0, 1'b0, 1'b0, address);
    end
  end

  assign A_DOUT = read_data;

endmodule
