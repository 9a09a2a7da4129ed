// PLAN WORDS
// Hex words of a line after its first fields, read in one pass
function automatic void host_parse_words(string text, int skip, ref host_words_t words);
  bit [31:0] value;
  bit in_word;
  int field;
  byte c;
  value = 0;
  in_word = 0;
  field = 0;
  words.delete();
  for (int i = 0; i <= text.len(); i++) begin
    c = (i < text.len()) ? text[i] : " ";
    if (c == " " || c == "\n" || c == "\t" || c == "\r") begin
      if (in_word && field >= skip) words.push_back(value);
      if (in_word) field++;
      value = 0;
      in_word = 0;
    end else begin
      if (field >= skip)
        value = {value[27:0], 4'((c <= "9") ? c - "0" : (c >= "a") ? c - "a" + 10 : c - "A" + 10)};
      in_word = 1;
    end
  end
endfunction

// SPY RECORDS
// A record holds its header, the ten source counts and then groups of up to 32 four-word chunks,
// each group followed by a directory chunk that names the source of every chunk. The sources are
// reassembled from the directory and compared with the plan's words.
function automatic void host_check_spy(int number, ref host_words_t record);
  host_words_t streams[int];             // a fixed array of queues misbehaves in Verilator 5.046
  int counts[10];
  int total, position, data_chunks, flags, group, directory, source, real_words;
  host_words_t expected;
  bit [31:0] want;
  string where;
  position = 0;
  data_chunks = 0;
  where = $sformatf("spy record of event %0d", number);
  if (!host_spy.exists(number)) return;
  if (record.size() < 16 || record[0] != 32'h5B1D_0002) begin
    host_fail($sformatf("%s: %0d words, first word %08h", where, record.size(), record.size() > 0 ? record[0] : 0));
    return;
  end
  flags = int'(record[1][7:0]);
  if (flags != host_spy[number]) host_fail($sformatf("%s: flags %02h, expected %02h", where, flags, host_spy[number]));
  if (record[2] != record.size() || record[2] % 4 != 0) host_fail($sformatf("%s: length word %0d for %0d words", where, record[2], record.size()));
  for (int i = 0; i < 10; i++) begin
    counts[i] = int'(record[4 + i][15:0]);
    if (record[4 + i][31:16] != {4'(i), 12'h000}) host_fail($sformatf("%s: source word %0d is %08h", where, i, record[4 + i]));
  end
  if (record[14] != 0 || record[15] != 0) host_fail($sformatf("%s: words 14 and 15 are %08h %08h", where, record[14], record[15]));
  // A cut record has zero sector counts, a record that lost words the counts of the words kept
  if (flags[0]) begin
    if (!flags[2])
      for (int i = 6; i < 10; i++) if (counts[i] != 0) host_fail($sformatf("%s: cut with %0d symbols of sector %0d", where, counts[i], i - 6));
    return;
  end

  // Chunks by the directories
  total = (int'(record[2]) - 16) / 4;
  while (position < total) begin
    group = (total - position > 33) ? 32 : total - position - 1;
    directory = 16 + 4 * (position + group);
    for (int j = 0; j < 32; j++) begin
      source = int'(record[directory + j / 8][4 * (j % 8) +: 4]);
      if (j >= group) begin
        if (source != 15) host_fail($sformatf("%s: unused directory place %0d holds %0d", where, j, source));
        continue;
      end
      if (source > 9) begin
        host_fail($sformatf("%s: chunk %0d of a group has source %0d", where, j, source));
        return;
      end
      for (int k = 0; k < 4; k++) streams[source].push_back(record[16 + 4 * (position + j) + k]);
      data_chunks++;
    end
    position += group + 1;
  end
  if (int'(record[3][15:0]) != data_chunks) host_fail($sformatf("%s: chunk count %0d, %0d chunks in the directories", where, record[3][15:0], data_chunks));

  for (int i = 0; i < 10; i++) begin
    expected = host_spy_words[16 * number + i];
    real_words = (i < 6) ? counts[i] : 3 * ((counts[i] + 7) / 8);
    if (host_has_fault("spy_word") && i == 0 && expected.size() > 1) expected[1] ^= 32'h0000_0100;
    if (counts[i] != host_spy_count[16 * number + i]) begin
      host_fail($sformatf("%s: source %0d counts %0d, expected %0d", where, i, counts[i], host_spy_count[16 * number + i]));
      continue;
    end
    if (streams[i].size() < real_words || streams[i].size() >= real_words + 4) begin
      host_fail($sformatf("%s: source %0d has %0d words in its chunks for a count of %0d", where, i, streams[i].size(), counts[i]));
      continue;
    end
    for (int k = 0; k < streams[i].size(); k++) begin
      want = (k < expected.size()) ? expected[k] : 32'h0;
      if (streams[i][k] != want) begin
        host_fail($sformatf("%s: source %0d word %0d is %08h, expected %08h", where, i, k, streams[i][k], want));
        break;
      end
    end
  end
endfunction
