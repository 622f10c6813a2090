// ---------------------------------------------------------------------------
// gv_scan_pkg.sv    Expected chains and shift trace checks
// ---------------------------------------------------------------------------

package gv_scan_pkg;

  // ===========================================================================
  // Expected chains
  // ===========================================================================

  int    chain_count;
  int    chain_length [];
  bit    chain_invert [];
  string chain_clock [];
  int    tile_chain_count;
  int    tile_length [];
  bit    tile_invert [];
  int    top_ring_length = -1;
  bit    top_ring_invert;

  // Lines as the chain script writes them: a count line ahead of its rows
  function automatic void read_expectation(string path);
    int    file;
    int    code;
    int    index;
    int    length;
    int    invert;
    int    rows = 0;
    int    tile_rows = 0;
    string keyword;
    string clock;

    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open chain expectation %s", path);

    while ($fscanf(file, "%s", keyword) == 1) begin
      if (keyword == "chains") begin
        code = $fscanf(file, "%d", chain_count);
        if (code != 1 || chain_count < 1)
          $fatal(1, "%s: bad chain count", path);
        chain_length = new[chain_count];
        chain_invert = new[chain_count];
        chain_clock  = new[chain_count];
      end else if (keyword == "chain") begin
        code = $fscanf(file, "%d %s %d %d", index, clock, length, invert);
        if (code != 4 || index < 0 || index >= chain_count || length < 1)
          $fatal(1, "%s: bad chain line", path);
        chain_length[index] = length;
        chain_invert[index] = invert[0];
        chain_clock[index]  = clock;
        rows++;
      end else if (keyword == "tile_chains") begin
        code = $fscanf(file, "%d", tile_chain_count);
        if (code != 1 || tile_chain_count < 1)
          $fatal(1, "%s: bad tile chain count", path);
        tile_length = new[tile_chain_count];
        tile_invert = new[tile_chain_count];
      end else if (keyword == "tile_chain") begin
        code = $fscanf(file, "%d %s %d %d", index, clock, length, invert);
        if (code != 4 || index < 0 || index >= tile_chain_count || length < 1)
          $fatal(1, "%s: bad tile chain line", path);
        tile_length[index] = length;
        tile_invert[index] = invert[0];
        tile_rows++;
      end else if (keyword == "top_ring") begin
        code = $fscanf(file, "%d %d", top_ring_length, invert);
        if (code != 2 || top_ring_length < 1)
          $fatal(1, "%s: bad top ring line", path);
        top_ring_invert = invert[0];
      end else begin
        $fatal(1, "%s: not understood: %s", path, keyword);
      end
    end
    $fclose(file);

    if (rows != chain_count || tile_rows != tile_chain_count)
      $fatal(1, "%s: %0d of %0d chains and %0d of %0d tile chains listed",
             path, rows, chain_count, tile_rows, tile_chain_count);
  endfunction

  function automatic int longest_chain();
    int longest;

    longest = 0;
    for (int index = 0; index < chain_count; index++)
      if (chain_length[index] > longest)
        longest = chain_length[index];
    return longest;
  endfunction

  // ===========================================================================
  // Trace of every probe, one value a shift cycle
  // ===========================================================================

  // One flat array, probe after probe, for simulators without nested
  // dynamic arrays
  logic trace [];
  int   cycles;
  int   failures = 0;

  function automatic void start_trace(int probes, int length);
    cycles = length;
    trace = new[probes * length];
  endfunction

  function automatic void record(int probe, int cycle, logic value);
    trace[probe * cycles + cycle] = value;
  endfunction

  function automatic logic traced(int probe, int cycle);
    return trace[probe * cycles + cycle];
  endfunction

  function automatic int first_known(int probe);
    for (int cycle = 0; cycle < cycles; cycle++)
      if (!$isunknown(traced(probe, cycle)))
        return cycle;
    return -1;
  endfunction

  // Result of holding one probe against another at a given delay
  typedef struct packed {
    int mismatches;
    int compared;
    int rises;
    int falls;
  } link_result_t;

  function automatic link_result_t compare(int source, int sink, int delay, bit invert);
    link_result_t result = '{0, 0, 0, 0};
    logic         expected;
    logic         previous;

    previous = 1'bx;
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if ($isunknown(traced(source, cycle - delay)))
        continue;
      expected = traced(source, cycle - delay) ^ invert;
      result.compared++;
      if (traced(sink, cycle) !== expected)
        result.mismatches++;
      if (previous === 1'b0 && traced(sink, cycle) === 1'b1)
        result.rises++;
      if (previous === 1'b1 && traced(sink, cycle) === 1'b0)
        result.falls++;
      previous = traced(sink, cycle);
    end
    return result;
  endfunction

  // A link passes when the sink repeats the source after exactly the given
  // number of shifts, with the given polarity, over at least a chain's length
  // of pattern with rises and falls, and first turns known exactly then.
  function automatic bit link_passes(int source, int sink, int delay, bit invert);
    link_result_t result;
    int           source_known;

    result = compare(source, sink, delay, invert);
    source_known = first_known(source);
    return result.mismatches == 0 && result.compared >= delay + 64
           && result.rises > 0 && result.falls > 0
           && source_known >= 0 && first_known(sink) == source_known + delay;
  endfunction

  // Delay and polarity that the sink really shows, for the report of a failure
  function automatic string found_link(int source, int sink);
    link_result_t result;

    for (int delay = 0; delay + 64 <= cycles; delay++)
      for (int invert = 0; invert < 2; invert++) begin
        result = compare(source, sink, delay, invert[0]);
        if (result.mismatches == 0 && result.compared >= 64)
          return $sformatf("%0d %0d", delay, invert);
      end
    return "none -";
  endfunction

  // Left-justified text, since the standard formats only pad on the left
  function automatic string pad(string text, int width);
    string padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  // One result line; a failed link is reported with what was found instead.
  // A chain whose parts failed fails too, even where its ends agree.
  function automatic bit report_link(string kind, string name, int source, int sink,
                                     int delay, bit invert, string note = "",
                                     bit parts_pass = 1'b1);
    link_result_t result;
    bit           passed;
    string        found;
    string        found_length;
    string        found_invert;
    string        suffix = "";

    passed = link_passes(source, sink, delay, invert) && parts_pass;
    result = compare(source, sink, delay, invert);
    if (passed)
      found = $sformatf("%0d %0d", delay, invert);
    else
      found = found_link(source, sink);
    found_length = found.substr(0, found.len() - 3);
    found_invert = found.substr(found.len() - 1, found.len() - 1);
    if (note != "")
      suffix = {"  ", note};
    $display("SCAN %s %s length %5s expected %5d  invert %s expected %0d  rises %4d  falls %4d  %s%s",
             pad(kind, 7), pad(name, 24), found_length, delay, found_invert, invert,
             result.rises, result.falls, passed ? "PASS" : "FAIL", suffix);
    if (!passed)
      failures++;
    return passed;
  endfunction

endpackage
