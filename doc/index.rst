===========
Maxixe-DICT
===========

Maxixe-DICT is the string dictionary encoder cluster of the columnar ingest chip, built in ASAP7 for a core
clock of 1.06 GHz. Its top level, ``dict_cluster``, holds a spine and eight hardened ``dict_lane``
partitions, each of which encodes one string column of an ORC stripe into a sorted dictionary and packed
sorted IDs.

.. toctree::
   :maxdepth: 2

   specification
   interface
   budgets
   bus_plan
   integration
   design_review
