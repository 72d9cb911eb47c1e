read_slang -DFPGA_VIEW --allow-use-before-declare --top otn_core -G PAYLOAD_COLUMNS=240 {sources}
hierarchy -top otn_core
proc
flatten
opt_clean
write_json {json}
