// forced failures of the engine checks

// One check's signals are forced for one edge, after the engine's first
// reset. Registers are released at the falling edge before that edge, so
// that they take their next value at it; combinational signals and inputs
// are released after it.
`define SMC_CHECKS_PROVOKE(ENGINE, CLK, RST) \
  string check = ""; \
  initial begin \
    void'($value$plusargs("check=%s", check)); \
    wait (RST === 1'b0); \
    wait (RST === 1'b1); \
    repeat (40) @(posedge CLK); \
    #1; \
    $display("CHECKS provoking %s at %0t", check, $time); \
    case (check) \
      "ingest_no_overflow": force ENGINE.u_ingest.count = 2'd3; \
      "walker_queue_no_overflow": begin \
        force ENGINE.u_walker.queue_push = 1'b1; \
        force ENGINE.u_walker.queue_pop = 1'b0; \
        force ENGINE.u_walker.queue_used = 2'd3; \
      end \
      "skid_no_overflow": begin \
        force ENGINE.u_skid.push = 1'b1; \
        force ENGINE.u_skid.pop = 1'b0; \
        force ENGINE.u_skid.count = 3'd4; \
      end \
      "match_one_hot": force ENGINE.u_merge.match = 12'b11; \
      "match_not_released": begin \
        force ENGINE.u_merge.match = 12'b1; \
        force ENGINE.u_merge.head = 12'b1; \
        force ENGINE.u_merge.release_head = 1'b1; \
      end \
      "open_in_valid": begin \
        force ENGINE.u_merge.slot_open = 12'b1; \
        force ENGINE.u_merge.slot_valid = 12'b0; \
      end \
      "expand_queue_no_overflow": begin \
        force ENGINE.u_expand.rx_valid = 1'b1; \
        force ENGINE.u_expand.pop = 1'b0; \
        force ENGINE.u_expand.filled = 7'h7f; \
        force ENGINE.u_expand.write_slot = 7'h01; \
        force ENGINE.u_expand.rx_flit = 96'h1; \
      end \
      "flit_not_empty": begin \
        force ENGINE.u_expand.rx_valid = 1'b1; \
        force ENGINE.u_expand.rx_flit = 96'h0; \
      end \
      "none": ; \
      default: begin \
        $display("CHECKS unknown check '%s'", check); \
        $fatal(1, "no such check"); \
      end \
    endcase \
    @(negedge CLK); \
    release ENGINE.u_ingest.count; \
    release ENGINE.u_walker.queue_used; \
    release ENGINE.u_skid.count; \
    release ENGINE.u_merge.head; \
    release ENGINE.u_merge.slot_open; \
    release ENGINE.u_merge.slot_valid; \
    release ENGINE.u_expand.filled; \
    release ENGINE.u_expand.write_slot; \
    @(posedge CLK); \
    #1; \
    release ENGINE.u_walker.queue_push; \
    release ENGINE.u_walker.queue_pop; \
    release ENGINE.u_skid.push; \
    release ENGINE.u_skid.pop; \
    release ENGINE.u_merge.match; \
    release ENGINE.u_merge.release_head; \
    release ENGINE.u_expand.rx_valid; \
    release ENGINE.u_expand.pop; \
    release ENGINE.u_expand.rx_flit; \
  end
