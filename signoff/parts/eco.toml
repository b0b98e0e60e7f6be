# Goals of the release 1.4 ECO on the frozen figures, which every ECO level shares
# The ECO moves one OR input onto the scan_en net: the net that loses the pin and the net that
# gains it are the only two that are routed again, and no cell is added, removed or moved.

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2
