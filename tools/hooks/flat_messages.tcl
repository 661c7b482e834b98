# laypnr's messages that the flat timing script accepts. Each pattern
# matches one whole line, and a capture gives the master or net named.
set accepted_link_lines {
  {^\[WARNING LPN-0158\] \d+ net\(s\) bear the name of a cell, such as \S+\. Checkers of netlists and layouts may refuse that\.$}
}
set accepted_spef_lines {
  {^\[INFO LPN-0001\] read_spef: wall [\d.]+ s, cpu [\d.]+ s, peak \d+ MB$}
}
set master_without_liberty {^\[WARNING ORD-2011\] LEF master (\S+) has no liberty cell\.$}
set summed_net {^\[WARNING STA-3280\] .*: several entries for (\S+) are summed\.$}
