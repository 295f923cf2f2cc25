// ============================================================================
// spc_tb_report.sv : error count and messages of the testbench
// ============================================================================

class spc_tb_report;
  static longint cycle  = 0;
  static int     errors = 0;
  static int     shown  = 0;
  static string  deferred[$];
  static string  summary[string];

  static function void error(string message);
    errors++;
    if (shown < 20) begin
      shown++;
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  static function void note(string message);
    $display("NOTE  cycle %0d: %s", cycle, message);
  endfunction

  // Printed at the end of the run, ahead of the verdict
  static function void defer(string line);
    deferred.push_back(line);
  endfunction

  // Printed at the end of the run, the last line given for each key
  static function void summarize(string key, string line);
    summary[key] = line;
  endfunction
endclass
