Strip's stage margins derived from the new layout
=================================================

``make margins LEVEL=crs_top MARGINS_RUN=top-30-strip-reference`` on the layout of
``top-30-strip-reference`` wrote ``flow/crs_top/margins.mk`` (commit ``f717767``): placement,
tree and global-route margins of 261, 227 and 13 ps (231, 204 and 33 before), the registers' mean
latency 668 / 385 ps at SS / FF (616 / 359), and the lanes' clock pins at 389 / 230 ps (345 /
213). The strip was laid out again with them, and with the tree stage's strip mean counted from
the sign-off helpers' public ``mean_clock_arrival`` instead of their inner procedure.

=====================================  ====================  ====================
Strip                                  top-30                this run
=====================================  ====================  ====================
Stage slack against routed             39.8 / 32.4 / -10.8   10.8 / -37.8 / -12.1 ps
Flat hold, FF                          +7.7 ps               +13.44 ps
Core skew, SS                          75.9 ps               94.23 ps
Long nets within 20%                   86.19%                86.79%
Setup / hold at sign-off's slack check +87.5 / +4.1 ps       +129.6 / +12.6 ps
Hold buffers, tree / global route      2,991 / 705           2,618 / 1,020
=====================================  ====================  ====================

Every figure met its target, but core skew rose to 94.23 ps at SS, 6 ps inside the 100 ps limit::

  crs_top             19818     482.8     516.9    34.0
  g_lane[0].u_lane     6967     469.3     520.5    51.2
  g_lane[5].u_lane     6967     426.3     477.5    51.2
  earliest 426.3 ps at g_lane[5].u_lane/u_decimal_converter.tag_pipe[2][0]$_DFF_P_/CLK
  latest   520.5 ps at g_lane[0].u_lane/u_column_writer.g_buffer[0].u_sram.u_macro/clk

The lanes' clock pins lay 43 ps apart at SS after routing (220.8 ps at lane 5 to 263.9 ps at lane
0), and 34 ps apart already at the tree stage's estimate (253.4 to 287.2 ps), where the tree's
own bound of 30 ps on skew counts each lane by its view's insertion delay. The next run balances
the lanes' clock pins after the tree (``top-32-lane-balance``).
