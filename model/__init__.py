from .aes import Aes, SBOX
from .gcm import gcm_encrypt, ghash_update, hash_subkey, keystream
from .gcm_engine_model import (Beat, ConnectionState, Descriptor, Engine,
                               ModelError, Patch, Segment, make_descriptor,
                               kind_for, transform_header)
