Interfaces
==========

This page gives every port and register of the two levels, and what you see at them when requests
meet on one register or resource.

.. include:: interface/calicut_mud.rst

.. include:: interface/mud_slice.rst
