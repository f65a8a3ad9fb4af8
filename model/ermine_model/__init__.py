from .core import (ABSENT, CANCELLED, DONE, ERROR, FULL, PRECEDENCE_RESET, REFUSED, DefaultTagWrite, ErrorInject,
                   HashWrite, MacDelete, MacInsert, Model, Outcome, PortWrite, PrecedenceWrite, PrefixDelete,
                   PrefixInsert, Result, VlanWrite)
from .scoreboard import OrderError, Scoreboard
from .slots import Descriptor, DescriptorSlot, Gap, ResultSlot, SlotError
