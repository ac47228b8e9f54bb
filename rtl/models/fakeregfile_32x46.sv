// -----------------------------------------------------------------------------
// fakeregfile_32x46.sv  Simulation model of the 32x46 register file
// -----------------------------------------------------------------------------

module fakeregfile_32x46 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [4:0]  raddr_in,
  input  logic [4:0]  waddr_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in,
  output logic [45:0] rdata_out
);

  logic [45:0] memory [32];

  // Stuck-at fault
  // Off unless +sram_fault matches part of this instance's path, so that a
  // BIST run can show one failing macro. The faulty bit reads its stuck value.
  bit    fault_on;
  int    fault_word;
  int    fault_bit;
  bit    fault_value;
  string fault_target;
  string instance_path;

  function automatic int find_from(string path, string part, int start);
    for (int i = start; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) begin
        return i;
      end
    end
    return -1;
  endfunction

  // A * in the pattern stands for any text, so that one pattern names the
  // macro in the RTL and in a flattened netlist, whose instance names differ.
  function automatic bit path_contains(string path, string pattern);
    int    position;
    int    piece_start;
    int    found;
    string piece;
    position    = 0;
    piece_start = 0;
    for (int i = 0; i <= pattern.len(); i++) begin
      if (i == pattern.len() || pattern[i] == "*") begin
        piece = i > piece_start ? pattern.substr(piece_start, i - 1) : "";
        if (piece.len() > 0) begin
          found = find_from(path, piece, position);
          if (found < 0) begin
            return 1'b0;
          end
          position = found + piece.len();
        end
        piece_start = i + 1;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    fault_on      = 1'b0;
    fault_word    = 0;
    fault_bit     = 0;
    fault_value   = 1'b1;
    instance_path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", fault_target)) begin
      fault_on = fault_target.len() > 0 && path_contains(instance_path, fault_target);
      void'($value$plusargs("sram_fault_word=%d", fault_word));
      void'($value$plusargs("sram_fault_bit=%d", fault_bit));
      void'($value$plusargs("sram_fault_value=%d", fault_value));
    end
    if (fault_on) begin
      if (fault_word < 0 || fault_word >= 32 || fault_bit < 0 || fault_bit >= 46) begin
        $error("%m: stuck-at fault at word %0d bit %0d lies outside the 32x46 array", fault_word, fault_bit);
        fault_on = 1'b0;
      end else begin
        $display("%m: bit %0d of word %0d stuck at %0d", fault_bit, fault_word, fault_value);
      end
    end
  end

  // Write port
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read port
  // A read and a write of one address at the same edge return the old word.
  // The macro's behaviour there is not stated, so the design never relies on it.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
      if (fault_on && raddr_in == 5'(fault_word)) begin
        rdata_out[fault_bit] <= fault_value;
      end
    end
  end

endmodule
