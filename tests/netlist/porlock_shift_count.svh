// Scan shift count of a chain

// Read the chain headers and lockup lines of a chain list. A header gives the
// latch count and the clocks in shift order ("tck falling, clk"), and a
// lockup line between two flops gives the clocks that its latch joins
// ("  lockup scan_lockup_0_0 tck falling -> clk"). The lockups of a chain
// are joined with ";", or "none" in a list that has lockup lines elsewhere.
// An older list without lockup lines leaves them empty.
function automatic bit read_chain_list(string path, output string clocks [CHAINS], output int latches [CHAINS],
                                       output string lockups [CHAINS]);
  int    file;
  string line;
  string name;
  int    index;
  int    scan_in_index;
  int    scan_out_index;
  int    flops;
  int    count;
  int    start;
  int    chain;
  chain = -1;
  foreach (clocks[index_of]) begin
    clocks[index_of]  = "";
    latches[index_of] = -1;
    lockups[index_of] = "";
  end
  file = $fopen(path, "r");
  if (file == 0)
    return 1'b0;
  while ($fgets(line, file)) begin
    while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r"))
      line = line.substr(0, line.len() - 2);

    // Take the lockup line of the chain being read
    if (line.len() > 9 && line.substr(0, 8) == "  lockup " && chain >= 0) begin
      start = 9;
      while (start < line.len() && line[start] != " ")
        start++;
      lockups[chain] = {lockups[chain], lockups[chain] == "" ? "" : ";", line.substr(start + 1, line.len() - 1)};
      continue;
    end
    if ($sscanf(line, "chain %d: scan_in[%d] -> scan_out[%d], %d flops, %d lockup latches, clocks", index,
                scan_in_index, scan_out_index, flops, count) != 5 || index < 0 || index >= CHAINS)
      continue;
    chain          = index;
    latches[chain] = count;
    start          = -1;
    for (int position = 0; position + 7 <= line.len(); position++)
      if (line.substr(position, position + 6) == "clocks ") begin
        start = position + 7;
        break;
      end
    if (start > 0 && start < line.len())
      clocks[chain] = line.substr(start, line.len() - 1);
  end
  $fclose(file);

  // Mark the chains without a latch of a list that places its latches
  foreach (lockups[index_of])
    if (lockups[index_of] != "" && lockups[index_of] != "none")
      foreach (lockups[other])
        if (lockups[other] == "")
          lockups[other] = "none";
  return 1'b1;
endfunction

// Split a list at a separator and drop the spaces around each entry
function automatic void split_list(string text, byte separator, output string entries [$]);
  string entry;
  entries = {};
  entry   = "";
  for (int position = 0; position <= text.len(); position++) begin
    if (position == text.len() || text[position] == separator) begin
      while (entry.len() > 0 && entry[entry.len() - 1] == " ")
        entry = entry.substr(0, entry.len() - 2);
      entries.push_back(entry);
      entry = "";
    end else if (!(text[position] == " " && entry.len() == 0)) begin
      entry = {entry, string'(text[position])};
    end
  end
endfunction

function automatic bit falling_clock(string clock);
  return clock.len() > 8 && clock.substr(clock.len() - 8, clock.len() - 1) == " falling";
endfunction

// Count the shift clocks from the clock edges in shift order. A bit forced
// at 1/8 of the period is taken by a falling-edge flop half a period later
// and by a rising-edge flop at the end of the period. In half periods from
// the force, the first flop takes one (falling) or two (rising), and each
// further flop adds two. A step from a falling to a rising edge adds one
// without a lockup latch and three with one, because the latch holds the
// bit through the low phase. A step from a rising to a falling edge needs
// its latch and adds three. scan_out is strobed at 7/8, in the period of the
// last capture, so the count is the whole periods. The header names each
// clock once, and the stitch keeps every clock in one run, so neighbours in
// the header are the changes of the chain.
// An older list gives only the latch count, which is fitted to a latch at
// every change, or at every change but those from a falling to a rising
// edge. A list that cannot be read this way gives -1 and a reason.
function automatic int chain_shift_count(int length, string clocks_text, int latches, string lockups_text,
                                         output string problem);
  string domains [$];
  string lockups [$];
  string pair [$];
  bit    latched [$];
  int    half_cycle;
  int    change;
  int    halves;
  problem = "";
  split_list(clocks_text, ",", domains);
  foreach (domains[index]) begin
    if (domains[index].len() == 0) begin
      problem = $sformatf("empty clock in '%s'", clocks_text);
      return -1;
    end
    for (int position = 0; position < domains[index].len(); position++)
      if (domains[index][position] == " " && !(falling_clock(domains[index]) && position == domains[index].len() - 8)) begin
        problem = $sformatf("clock '%s' is neither a port name nor a port name with 'falling'", domains[index]);
        return -1;
      end
  end

  // Find the latch of every change
  half_cycle = 0;
  for (int index = 0; index + 1 < domains.size(); index++) begin
    latched.push_back(1'b0);
    if (falling_clock(domains[index]) && !falling_clock(domains[index + 1]))
      half_cycle++;
  end
  if (lockups_text != "") begin
    if (lockups_text != "none")
      split_list(lockups_text, ";", lockups);
    if (lockups.size() != latches) begin
      problem = $sformatf("the header states %0d lockup latches and the list has %0d lockup lines", latches,
                          lockups.size());
      return -1;
    end
    change = 0;
    foreach (lockups[entry]) begin
      for (int position = 0; position + 4 <= lockups[entry].len(); position++)
        if (lockups[entry].substr(position, position + 3) == " -> ") begin
          pair = '{lockups[entry].substr(0, position - 1), lockups[entry].substr(position + 4, lockups[entry].len() - 1)};
          break;
        end
      while (change < latched.size() && (pair.size() != 2 || domains[change] != pair[0] || domains[change + 1] != pair[1]))
        change++;
      if (change == latched.size()) begin
        problem = $sformatf("lockup '%s' holds no change of the clocks %s in that order", lockups[entry], clocks_text);
        return -1;
      end
      latched[change] = 1'b1;
      change++;
      pair = {};
    end
  end else if (latches == latched.size()) begin
    foreach (latched[index])
      latched[index] = 1'b1;
  end else if (latches == latched.size() - half_cycle) begin
    foreach (latched[index])
      latched[index] = !(falling_clock(domains[index]) && !falling_clock(domains[index + 1]));
  end else begin
    problem = $sformatf("%0d lockup latches fit none of the %0d changes of the clocks %s", latches, latched.size(),
                        clocks_text);
    return -1;
  end

  // Add the half periods
  halves = (falling_clock(domains[0]) ? 1 : 2) + 2 * (length - 1);
  foreach (latched[index]) begin
    if (falling_clock(domains[index]) == falling_clock(domains[index + 1]))
      continue;
    if (latched[index])
      halves++;
    else if (falling_clock(domains[index]))
      halves--;
    else begin
      problem = $sformatf("no lockup latch from %s to %s, which the shift count does not cover", domains[index],
                          domains[index + 1]);
      return -1;
    end
  end
  return halves / 2;
endfunction
