Cluster partition: hold repair after detailed route, abandoned
==============================================================

With the scan names corrected, the extracted parasitics covered every net, and the hold
misses of run 004 shrank to a few picoseconds on the scan inputs, inside the flow's 10 ps
margin:

.. code-block:: text

   [INFO RSZ-0046] Found 97 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -6.680 |  -6.680 | u_retire.u_cx_in.entry[1][2]$_DFFE_PP_/SI
   [INFO RSZ-0032] Inserted 90 hold buffers.

A repair stage on the routed database inserted these 90 buffers with the other cells locked,
and then ran an incremental global route and a detailed route. The wires of the touched nets
were to be destroyed first, but the script found none to destroy, and the detailed router
counted the old routing against the new:

.. code-block:: text

   route repair: 0 nets routed again
       Completing 30% with 475590 violations.
       Completing 40% with 475590 violations.

The run was stopped after ten minutes and the stage was taken out of the flow. The final
database is built from the detailed route of run 004 without it, and the last hold miss was
mended by flavour swaps that keep every wire (run 010). A later attempt at buffering after
detailed routing must find the split nets by their new buffer's input pin.
