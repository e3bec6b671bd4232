sizing-1: queue entries against the planned size
================================================

The plan takes ``QUEUE_ENTRIES`` from trial synthesis, anywhere from 4 to 16,
to come nearest the planned 85,000 cells. The RTL of commit
335164f was synthesized at 4, 8, 12 and 16 entries, each by the project's
synthesis script on a copy of ``nbr_pkg`` (``sizing-1.txt``).

=========  ========  ===========  =========
Entries    Cells     Registers    Off plan
=========  ========  ===========  =========
4          87,183    30,598       +2.6%
8          91,863    32,662       +8.1%
12         96,076    34,726       +13.0%
16         101,979   36,742       +20.0%
=========  ========  ===========  =========

Each entry costs about 1,150 cells over the eight ports. The value 4 was set. The block
stays 2.6% over the plan at the bottom of the range, so the planned size is
corrected to about 87,000 cells. Nothing was padded or cut.
