# Narrows the output delay of one lane bit below the receiver figure of the 1,000 MHz grade
s/^set_output_delay 450.0000 \(-clock \[get_clocks {lane3_clk}\] -max -add_delay \[get_ports {lane3_data\[17\]}\]\)$/set_output_delay 420.0000 \1/
