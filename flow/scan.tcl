# full scan: every flip-flop becomes its scan twin before placement
set_dft_config -max_length 600 -clock_mixing no_mix
scan_replace
