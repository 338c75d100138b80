// Error count and stimulus of the top-level testbench

package smc_tb_pkg;
  import smc_model_pkg::*;

  class smc_tb_report;
    static int errors = 0;
    static int cycle = 0;

    static function void fail(string text);
      $display("%0t ERROR cycle %0d: %s", $time, cycle, text);
      errors++;
    endfunction
  endclass

  class smc_tb_traffic;
    // A flit that a partner group sends into the block. From the bit-0 link
    // it is for this group or passes on to the bit-1 link; from the bit-1
    // link it is always for this group. Windows 48 to 55 come from the north
    // link and 56 to 63 from the south link, apart from the engines' own.
    static function flit_t partner_flit(int link, bit transit, logic [1:0] group,
                                        bit bit0_south);
      flit_t flit;
      bit from_bit0;
      from_bit0 = link == (bit0_south ? 1 : 0);
      flit = {$urandom, $urandom, $urandom};
      if ($urandom_range(1))
        flit.mask = 64'(1) << $urandom_range(63) | 64'(1) << $urandom_range(63);
      if (flit.mask == '0)
        flit.mask = 64'h8000_0000_0000_0001;
      if (from_bit0) begin
        flit.source = {group ^ 2'd1, 2'($urandom_range(3))};
        if (transit) begin
          flit.dest = {group ^ 2'd2, 2'($urandom_range(3))};
          flit.window = 6'($urandom_range(63));
          return flit;
        end
      end else begin
        flit.source = {group ^ 2'($urandom_range(2, 3)), 2'($urandom_range(3))};
      end
      flit.dest = {group, 2'($urandom_range(3))};
      flit.window = 6'(48 + 8 * link + $urandom_range(7));
      return flit;
    endfunction
  endclass

endpackage
