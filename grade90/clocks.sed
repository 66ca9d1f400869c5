s/-period 12\.658 /-period 11.111 /
s/-period 25\.316 /-period 22.222 /
s/set_max_delay 12\.6 /set_max_delay 11.1 /
