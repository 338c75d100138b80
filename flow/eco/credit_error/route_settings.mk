# Settings of the credit error ECO's held-wire route

# New wiring stays on Metal1 to Metal5, so TopVia1, TopMetal1, TopVia2 and
# TopMetal2 keep release 1.3's masks. Metal1 is open to the router because
# release 1.3 routed Metal2 across spare outputs that were then unused.
export ECO_ROUTE_LAYERS = Metal1-Metal5
export ECO_ROUTE_TOP_LAYER = Metal5
