# every path of the rx_clk2 group left out of a timing report
/^Startpoint:/,/ slack (/{
H
/ slack (/!d
s/.*//
x
/\nPath Group: rx_clk2\n/d
s/^\n//
}
