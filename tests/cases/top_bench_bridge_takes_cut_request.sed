# The clk side takes a request without waiting for the pclk side to show the core reset
s/ & apb_alive & bridge_open;/ \& apb_alive;/
