# Break the BT.709 red coefficient by one
s/13'sd1836/13'sd1835/
