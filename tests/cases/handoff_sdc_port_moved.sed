# deliberate test bug: the late output delay of iq_valid is 10 ns larger
/-max -add_delay \[get_ports {iq_valid}\]/s/^set_output_delay \([0-9]\)/set_output_delay 1\1/
