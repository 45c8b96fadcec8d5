# expect: viol_flag setup is timed under the project constraints only
# edits: sdc
/^set_output_delay .*\[get_ports viol_flag\]/d
