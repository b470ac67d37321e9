localparam int RELEASE_WORDS = 7;

// release, ID read data, ID pslverr, then clk edges from the laser_trig sample to its accept, to the
// first SRAM read and to the first drive-line load, and from the edge that takes a tile word to the
// load of its events
logic [31:0] release_words [RELEASE_WORDS + 1];

// fail and file_readable come from the including bench
task automatic read_release_words(string path);
  foreach (release_words[i])
    release_words[i] = '1;
  if (!file_readable(path))
    return;
  $readmemh(path, release_words);
  for (int i = 0; i < RELEASE_WORDS; i++)
    if (release_words[i] == '1)
      fail($sformatf("%s holds %0d values, not %0d", path, i, RELEASE_WORDS));
  if (release_words[RELEASE_WORDS] != '1)
    fail($sformatf("%s holds more than %0d values", path, RELEASE_WORDS));
endtask
