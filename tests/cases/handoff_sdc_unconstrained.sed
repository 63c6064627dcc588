# the write port's data without its input delays
/set_input_delay .*get_ports {wr_data\[/d
